#!/usr/bin/env python3
"""Copy a design description with another core clock period."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("period_ns", type=float)
parser.add_argument("output")
args = parser.parse_args()

if not 1.0 <= args.period_ns <= 100.0:
    sys.exit(f"period {args.period_ns} ns is outside 1 to 100 ns")

with open(args.design) as source:
    design = json.load(source)

# The first clock is the core clock, which the bench takes from +period_ns.
clock = design["clocks"][0]
if clock["port"] != "clk":
    sys.exit(f"the first clock of {args.design} is {clock['port']}, not clk")
clock["period_ns"] = args.period_ns
clock["target_ns"] = args.period_ns

with open(args.output, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
print(f"{args.output}: clk at {args.period_ns} ns")
