import re
import sys

# Copies a routed DEF without one TopMetal1 strap of VDD, so that the grid has one supply pin too few.
source, target = sys.argv[1:]
dropped = False
net = None
with open(source) as text, open(target, "w") as out:
    for line in text:
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        if not dropped and net == "VDD" and re.match(r"\s*NEW TopMetal1 \d+ \+ SHAPE STRIPE", line):
            dropped = True
            continue
        out.write(line)
if not dropped:
    sys.exit("no TopMetal1 strap of VDD found")
