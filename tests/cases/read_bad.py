import os
import re
import shutil
import sys

# Each fault with what it changes and the failure line that it must give.
FAULTS = {
    "notch_pin": ("the abstract with the pin ahb_hsel moved 1 um into the notch, which the placement check passes",
                  "pin ahb_hsel of u_slc reaches into the notch"),
    "model_group": ("the slow functional model without the arcs of every mem_ pin",
                    "FAIL timer func slow: group mem_inputs has no setup path"),
    "clearance_table": ("no outline clearance table", "chip read: no outline clearance table"),
    "clearance_level": ("the outline clearance table without the rows of the block's level",
                        "chip read: {table} has no row of level {level}"),
}
VIEWS = ["slc.lef", "slc_slow.lib", "slc_typ.lib", "slc_fast.lib", "slc_shift_slow.lib", "slc_shift_fast.lib",
         "slc_func.sdc", "slc_shift.sdc"]
TABLE = "outline_clearance.csv"
MOVED_PIN = "ahb_hsel"
INTO_NOTCH_UM = 1.0


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError(f"group at {start} does not end")


# The notch is the corner of the bounding box that the OVERLAP polygon leaves out.
def notch(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    polygon = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([^;]*);", text)
    if size is None or polygon is None:
        raise ValueError("the abstract has no SIZE or OVERLAP polygon")
    width, height = float(size.group(1)), float(size.group(2))
    values = [float(value) for value in polygon.group(1).split()]
    points = set(zip(values[0::2], values[1::2]))
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    missing = [corner for corner in [(0, 0), (width, 0), (width, height), (0, height)] if corner not in points]
    if len(inner) != 1 or len(missing) != 1:
        raise ValueError("the OVERLAP polygon is no L")
    (x0, y0), (x1, y1) = inner[0], missing[0]
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# The pin moves north so that its lowest shape starts INTO_NOTCH_UM above the notch's south edge.
def move_into_notch(text, name):
    left, bottom, right, top = notch(text)
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no LEF pin {name}")
    body = match.group(0)
    rects = [[float(value) for value in rect.split()] for rect in re.findall(r"RECT\s+([^;]*);", body)]
    shift = bottom + INTO_NOTCH_UM - min(rect[1] for rect in rects)
    for x0, y0, x1, y1 in rects:
        if not (left < x0 and x1 < right and bottom < y0 + shift and y1 + shift < top):
            raise ValueError(f"pin {name} does not fit into the notch")

    def moved(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x0:g} {y0 + shift:.3f} {x1:g} {y1 + shift:.3f} ;"

    return text[:match.start()] + re.sub(r"RECT\s+([^;]*);", moved, body) + text[match.end():]


def drop_group_arcs(text, prefix):
    pieces = []
    position = 0
    for match in re.finditer(r'^\s*(?:pin|bus)\("(' + re.escape(prefix) + r'[^"]*)"\)\s*\{', text, re.M):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        group = text[match.start():end]
        kept = []
        cursor = 0
        for timing in re.finditer(r"^\s*timing\s*\(\)\s*\{", group, re.M):
            if timing.start() < cursor:
                continue
            kept.append(group[cursor:timing.start()])
            cursor = group_end(group, timing.start())
        kept.append(group[cursor:])
        pieces.append(text[position:match.start()])
        pieces.append("".join(kept))
        position = end
    if not pieces:
        raise ValueError(f"no Liberty pin or bus {prefix}*")
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    if sys.argv[1] == "--expect":
        fault, table, level = sys.argv[2:5]
        print(FAULTS[fault][1].format(table=table, level=level))
        return
    fault, views, table, level, target = sys.argv[1:]
    if fault not in FAULTS:
        sys.exit(f"no fault {fault}, only {', '.join(FAULTS)}")
    os.makedirs(target, exist_ok=True)
    for name in VIEWS:
        shutil.copyfile(os.path.join(views, name), os.path.join(target, name))
    bad_table = os.path.join(target, TABLE)
    if os.path.exists(bad_table):
        os.remove(bad_table)
    if fault != "clearance_table":
        shutil.copyfile(table, bad_table)

    def rewrite(name, change):
        path = os.path.join(target, name)
        with open(path) as text:
            changed = change(text.read())
        with open(path, "w") as out:
            out.write(changed)

    if fault == "notch_pin":
        rewrite("slc.lef", lambda text: move_into_notch(text, MOVED_PIN))
    elif fault == "model_group":
        rewrite("slc_slow.lib", lambda text: drop_group_arcs(text, "mem_"))
    elif fault == "clearance_level":
        rewrite(TABLE, lambda text: "".join(line for line in text.splitlines(keepends=True)
                                            if not line.startswith(f"{level},")))
    print(f"{fault}: {FAULTS[fault][0]}, in {target}")


if __name__ == "__main__":
    main()
