import re
import sys

# Copies a routed DEF with its first placed flip-flop one site to the east, so that more than fill has changed.
source, target = sys.argv[1:]
moved = False
with open(source) as text, open(target, "w") as out:
    for line in text:
        match = re.match(r"(\s*- \S+ sg13g2_sdfrbpq_\d+ \+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) .*)", line, re.S)
        if match and not moved:
            line = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}"
            moved = True
        out.write(line)
if not moved:
    sys.exit("no placed scan flip-flop found")
