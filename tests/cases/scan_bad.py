#!/usr/bin/env python3
# Deliberately bad inputs for the scan shift check, copies of a routed netlist with one fault each:
# "swap" exchanges the scan inputs (SCD) of the 100th and 300th flops of chain 2, which the chain trace must find,
# and "enable" ties the scan enable (SCE) of the 200th flop of chain 5 low, which only the shift simulation sees.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist as gate  # noqa: E402
import scan_chains  # noqa: E402


def connection(text, cell, pin):
    """Span of the net written in one pin connection of one instance."""
    header = re.compile(r"\s" + (re.escape("\\" + cell.name) + r"\s" if not re.fullmatch(r"\w+", cell.name)
                                 else r"\b" + re.escape(cell.name) + r"\b") + r"\s*\(")
    match = header.search(text)
    if not match or header.search(text, match.end()):
        sys.exit(f"instance {cell.name} not found once")
    end = text.index(";", match.end())
    pin_match = re.compile(r"\.\s*" + pin + r"\s*\(\s*([^()]*?)\s*\)").search(text, match.end(), end)
    if not pin_match:
        sys.exit(f"{cell.name} has no pin {pin}")
    return pin_match.span(1)


mode, source, copy = sys.argv[1:4]
text = open(source).read()
chains, failures = scan_chains.trace(gate.read_netlist(source))
if failures:
    sys.exit(f"{source}: the chains must be whole to start from: {failures[0]}")

if mode == "swap":
    first, second = chains[2]["flops"][99], chains[2]["flops"][299]
    spans = sorted([connection(text, first, "SCD"), connection(text, second, "SCD")])
    nets = [text[start:end] for start, end in spans]
    (start0, end0), (start1, end1) = spans
    text = text[:start0] + nets[1] + text[end0:start1] + nets[0] + text[end1:]
    print(f"SCD of {first.name} and {second.name} exchanged")
elif mode == "enable":
    flop = chains[5]["flops"][199]
    start, end = connection(text, flop, "SCE")
    text = text[:start] + "1'b0" + text[end:]
    print(f"SCE of {flop.name} tied low")
else:
    sys.exit("usage: scan_bad.py swap|enable NETLIST COPY")
open(copy, "w").write(text)
