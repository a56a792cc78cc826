#!/usr/bin/env python3
# Deliberately bad input for the reset check: a copy of a routed netlist in which the flop behind s_axi_rvalid has
# its reset pin tied high, so that it starts unknown.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist as gate  # noqa: E402

PORT = "s_axi_rvalid"

source, copy = sys.argv[1], sys.argv[2]
netlist = gate.read_netlist(source)
net = PORT
for _ in range(16):
    cell, _pin = netlist.driver(net)
    if cell is None or not (gate.BUFFER.match(cell.kind) or gate.INVERTER.match(cell.kind)):
        break
    net = netlist.net(cell, "A")
if cell is None or not gate.SCAN_FLOP.match(cell.kind):
    sys.exit(f"{source}: no flop found behind {PORT}")

text = open(source).read()
header = re.compile(r"\s" + re.escape("\\" + cell.name if not re.fullmatch(r"\w+", cell.name) else cell.name)
                    + r"\s+\(")
match = header.search(text)
if not match:
    sys.exit(f"{source}: instance {cell.name} not found")
end = text.index(";", match.end())
statement, count = re.subn(r"\.RESET_B\s*\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", text[match.end():end])
if count != 1:
    sys.exit(f"{source}: {cell.name} has {count} RESET_B connections")
open(copy, "w").write(text[:match.end()] + statement + text[end:])
print(f"RESET_B of {cell.name}, behind {PORT}, tied high")
