#!/usr/bin/env python3
# Deliberately bad input for the equivalence check: a copy of the netlist with its first and2_1 made an or2_1.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
changed, count = re.subn(r"^(\s*)sg13g2_and2_1(\s)", r"\1sg13g2_or2_1\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no sg13g2_and2_1 to change")
open(copy, "w").write(changed)
