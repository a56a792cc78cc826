#!/usr/bin/env python3
"""Counts the cells of a flat netlist by kind, with buffers and macros apart."""
import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count(path):
    cells = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    return cells


def areas():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    sizes = {}
    cell = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
            elif words[:1] == ["SIZE"] and cell:
                sizes[cell] = float(words[1]) * float(words[3])
    if not sizes:
        sys.exit(f"{lef}: no cell sizes")
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args()
    cells = count(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cell instances found")
    macros = sum(n for cell, n in cells.items() if cell.startswith("RM_IHPSG13"))
    buffers = sum(n for cell, n in cells.items() if cell.startswith("sg13g2_buf_"))
    flops = sum(n for cell, n in cells.items() if re.match(r"sg13g2_s?dfrbp", cell))
    gates = sum(n for cell, n in cells.items() if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"))
    total = sum(cells.values()) - macros
    sizes = areas()
    unknown = [cell for cell in cells if not cell.startswith("RM_IHPSG13") and cell not in sizes]
    if unknown:
        sys.exit(f"{args.netlist}: cells without a size: {unknown}")
    area = sum(sizes[cell] * n for cell, n in cells.items() if cell in sizes)
    buffer_area = sum(sizes[cell] * n for cell, n in cells.items() if cell.startswith("sg13g2_buf_"))
    summary = (f"{total} cells ({total - buffers} without buffers), {area:.0f} um2 ({area - buffer_area:.0f} without "
               f"buffers), {flops} flops, {gates} clock gates, {buffers} buffers, {macros} macros")
    if args.summary:
        print(summary)
        return
    for cell, number in sorted(cells.items()):
        print(f"{cell:40s} {number:7d}")
    print(summary)


if __name__ == "__main__":
    main()
