import sys

# Deliberately bad input for the random-start bench: a copy of the return buffer whose R valid register has lost
# its reset value.
source, copy = sys.argv[1:]
lines = open(source).read().split("\n")
kept = []
removed = 0
in_reset = False
for line in lines:
    if "if (!rst_n) begin" in line:
        in_reset = True
    elif in_reset and "end" in line.split():
        in_reset = False
    if in_reset and line.strip() == "s_axi_rvalid <= 1'b0;" and not removed:
        removed += 1
        continue
    kept.append(line)
if removed != 1:
    sys.exit(f"{source}: no reset of s_axi_rvalid found")
open(copy, "w").write("\n".join(kept))
