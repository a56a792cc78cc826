#!/usr/bin/env python3
"""Compare two routed DEFs line by line, apart from fill and decap cells."""
import argparse
import re
import sys

FILL = re.compile(r"^\s*-\s+\S+\s+(sg13g2_fill_\d+|sg13g2_decap_\d+)\s")
COUNT = re.compile(r"^COMPONENTS\s+\d+\s*;")


def read(path):
    kept, fill = [], {}
    with open(path) as source:
        for line in source:
            match = FILL.match(line)
            if match:
                fill[match.group(1)] = fill.get(match.group(1), 0) + 1
                continue
            # The count of components follows the fill.
            if COUNT.match(line):
                line = "COMPONENTS ;\n"
            kept.append(line)
    return kept, fill


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

before, before_fill = read(args.before)
after, after_fill = read(args.after)
if not before or not after:
    sys.exit("DEF COMPARE FAIL: an empty DEF")
for name, fill in (("before", before_fill), ("after", after_fill)):
    print(f"{name}: " + ", ".join(f"{count} {master}" for master, count in sorted(fill.items())))

differences = 0
for number, (old, new) in enumerate(zip(before, after), 1):
    if old != new:
        differences += 1
        if differences <= 5:
            print(f"line {number} of the rest differs:\n  - {old.rstrip()}\n  + {new.rstrip()}")
if len(before) != len(after):
    differences += 1
    print(f"the rest has {len(before)} lines before and {len(after)} after")
if differences:
    print(f"DEF COMPARE FAIL: {differences} lines differ apart from fill and decap cells")
    sys.exit(1)
print(f"DEF COMPARE PASS: {len(after)} lines equal apart from fill and decap cells")
