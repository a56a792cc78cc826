#!/usr/bin/env python3
# Deliberately bad input for the equivalence check: a copy of the netlist in which the buffer that drives the output
# port ahb_hreadyout is made an inverter. HREADYOUT is high from reset on, so the change shows at a port in the first
# cycle. A gate inside the logic can need a long sequence from reset to show: an and2 made an or2 in front of a bank
# register ran the proof search past its budget without a verdict.
import re
import sys

PORT = "ahb_hreadyout"

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
driver = re.compile(r"^(\s*)sg13g2_buf_(\d+)(\s+\S+\s*\([^;]*?)\.X\(" + PORT + r"\)([^;]*;)", flags=re.M)
found = list(driver.finditer(text))
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} buffers drive {PORT}, expected one")
gate = found[0]
inverter = f"{gate.group(1)}sg13g2_inv_{gate.group(2)}{gate.group(3)}.Y({PORT}){gate.group(4)}"
open(copy, "w").write(text[:gate.start()] + inverter + text[gate.end():])
