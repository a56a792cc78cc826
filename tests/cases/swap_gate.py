#!/usr/bin/env python3
# Deliberately bad input for the equivalence check: a copy of the netlist in which the first and2_1 that drives a
# flip-flop's D pin is made an or2_1, so that the change reaches a compare point in the same cycle. Only the D pins of
# flip-flops count, since other cells (and4, a22oi) have pins named D as well.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
flop_data = set()
for flop in re.finditer(r"^\s*sg13g2_s?df\w+\s+\S+\s*\(([^;]*?)\);", text, flags=re.M):
    flop_data.update(re.findall(r"\.D\(([^)]+?)\s*\)", flop.group(1)))
if not flop_data:
    sys.exit(f"{source}: no flip-flop with a D pin found")
gates = re.finditer(r"^(\s*)sg13g2_and2_1(\s+\S+\s*\([^;]*?\.X\(([^)]+?)\s*\)[^;]*;)", text, flags=re.M)
for gate in gates:
    if gate.group(3) in flop_data:
        start = gate.start()
        changed = text[:start] + gate.group(1) + "sg13g2_or2_1" + gate.group(2) + text[gate.end():]
        open(copy, "w").write(changed)
        sys.exit(0)
sys.exit(f"{source}: no sg13g2_and2_1 drives a flip-flop's D pin")
