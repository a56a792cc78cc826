import sys

# Deliberately bad input for the reset-edge bench: a copy of the configuration unit in which each link reset takes
# the other domain's reset level without the sampler, so that it clears registers between clock edges.
source, copy = sys.argv[1:]
text = open(source).read()
changes = [
    ("assign fabric_rst_core_n = test_mode ? hresetn : fabric_rst_sampled_n;",
     "assign fabric_rst_core_n = test_mode ? hresetn : fabric_rst_held_n;"),
    ("assign core_rst_fabric_n = test_mode ? rst_core_n : core_rst_sampled_n;",
     "assign core_rst_fabric_n = rst_core_n;"),
]
for old, new in changes:
    if text.count(old) != 1:
        sys.exit(f"{source}: '{old}' not found once")
    text = text.replace(old, new)
open(copy, "w").write(text)
