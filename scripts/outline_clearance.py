import argparse
import csv
import math
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from check_handoff import routed_pins

# MARGINS
# Half the widest spacing that a neighbour's shape must keep, in um, from SG13G2 Layout Rules Rev. 0.4. The vias
# take their metal's margin, since their own spacing (V1.b1 and Vn.b1 0.29 um, TV1.b 0.42 um) asks for less. A drawn
# layer without a margin here, such as nSD or nBuLay, which no level draws, stops the script.
MARGINS = {
    "NWell": 1.1,  # NBL.d 2.2 um (section 5.3 nBuLay), above NW.b1 1.8 um (section 5.1 NWell)
    "Activ": 0.55,  # AFil.c 1.1 um (section 5.6 Activ:filler)
    "GatPoly": 0.55,  # GFil.d 1.1 um (section 5.9 GatPoly:filler)
    "Cont": 0.55,  # AFil.c, GFil.d
    "pSD": 0.55,  # GFil.d
    "Metal1": 0.3,  # M1.f 0.6 um (section 5.16 Metal1)
    "Metal2": 0.3, "Metal3": 0.3, "Metal4": 0.3, "Metal5": 0.3,  # Mn.f 0.6 um (section 5.17 Metal(n=2-5))
    "Via1": 0.3, "Via2": 0.3, "Via3": 0.3, "Via4": 0.3, "TopVia1": 0.3,
    "TopMetal1": 1.5,  # TM1Fil.c 3.0 um (section 5.23 TopMetal1:filler)
}
COUNTED = ("drawing", "filler")

# Shapes that no mask is made from, by purpose and by layer
LEFT_OUT_PURPOSES = {"text": "text", "label": "text", "boundary": "boundary", "pin": "pin marker over drawn metal",
                     "res": "resistor marker"}
LEFT_OUT_LAYERS = {"TEXT": "text", "prBoundary": "boundary", "DigiBnd": "marker", "SRAM": "marker",
                   "Recog": "marker"}

# The first pass takes the shapes within this depth of the outline, and a layer with an edge that has nothing so near
# is read again four times as deep.
DEPTH_UM = 10.0
EDGES = ["south", "east", "notch_north", "notch_east", "north", "west"]
COLUMNS = ["level", "layer", "edge", "reach_um", "inside_um", "clearance_um"]
NOT_HANDED_OFF = {"slc": "the frozen design"}


class ClearanceError(Exception):
    pass


# KIT LAYERS
def kit_layers(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ClearanceError(f"the kit's layer table {path} can't be read: {error}")
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ClearanceError(f"no layer in {path}")
    return names


def classify(layout, top, names):
    counted, left_out = {}, []
    for index in layout.layer_indexes():
        if db.RecursiveShapeIterator(layout, top, index).at_end():
            continue
        info = layout.get_info(index)
        number = f"{info.layer}/{info.datatype}"
        name = names.get((info.layer, info.datatype))
        if name is None or "." not in name:
            raise ClearanceError(f"GDS layer {number} is not in the kit's layer table")
        layer, purpose = name.split(".", 1)
        reason = LEFT_OUT_LAYERS.get(layer) or LEFT_OUT_PURPOSES.get(purpose)
        if reason:
            left_out.append(f"{name} {number} ({reason})")
        elif purpose in COUNTED:
            if layer not in MARGINS:
                raise ClearanceError(f"GDS layer {number} is {name}, for which no margin is known")
            counted.setdefault(layer, []).append(index)
        else:
            raise ClearanceError(f"GDS layer {number} is {name}, which is neither drawn, fill, text nor marker")
    if not counted:
        raise ClearanceError("no drawn or fill shape in the GDS")
    return counted, left_out


# OUTLINE
def outline_edges(points):
    corners = []
    for index, point in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % len(points)]
        if not (before[0] == point[0] == after[0] or before[1] == point[1] == after[1]):
            corners.append(point)
    pairs = list(zip(corners, corners[1:] + corners[:1]))
    if len(corners) != 6 or any(a[0] != b[0] and a[1] != b[1] for a, b in pairs):
        raise ClearanceError(f"DIEAREA is not a rectilinear L of six corners: {points}")
    area = sum(a[0] * b[1] - b[0] * a[1] for a, b in pairs)
    turn = 1 if area > 0 else -1
    found = []
    for (ax, ay), (bx, by) in pairs:
        if ay == by:
            outward = -turn if bx > ax else turn
            found.append({"axis": "y", "at": ay, "low": min(ax, bx), "high": max(ax, bx), "out": outward,
                          "ends": [(min(ax, bx), ay), (max(ax, bx), ay)]})
        else:
            outward = turn if by > ay else -turn
            found.append({"axis": "x", "at": ax, "low": min(ay, by), "high": max(ay, by), "out": outward,
                          "ends": [(ax, min(ay, by)), (ax, max(ay, by))]})

    # An end is concave where the next edge runs on outward from it, as at the notch's inner corner.
    for edge in found:
        edge["concave"] = []
        for end in edge["ends"]:
            other = next(point for one in found if one is not edge and end in one["ends"]
                         for point in one["ends"] if point != end)
            step = other[1] - end[1] if edge["axis"] == "y" else other[0] - end[0]
            edge["concave"].append(step * edge["out"] > 0)
    facing = {key: sorted((edge for edge in found if (edge["axis"], edge["out"]) == key), key=lambda e: e["at"])
              for key in (("y", -1), ("y", 1), ("x", -1), ("x", 1))}
    if [len(facing[key]) for key in facing] != [1, 2, 1, 2]:
        raise ClearanceError("the outline is not an L with its notch at the north-east")
    edges = {"south": facing[("y", -1)][0], "west": facing[("x", -1)][0],
             "notch_north": facing[("y", 1)][0], "north": facing[("y", 1)][1],
             "notch_east": facing[("x", 1)][0], "east": facing[("x", 1)][1]}
    if edges["notch_north"]["high"] != edges["east"]["at"] or edges["notch_east"]["high"] != edges["north"]["at"]:
        raise ClearanceError("the outline is not an L with its notch at the north-east")

    # A shape past the outline counts for every edge that it lies beyond, as far as half the notch's smaller side.
    notch = min(edges["east"]["at"] - edges["notch_east"]["at"], edges["north"]["at"] - edges["notch_north"]["at"])
    for edge in edges.values():
        edge["reach"] = notch // 2
    return edges


def beyond(edge, box):
    if edge["axis"] == "y":
        return box.top - edge["at"] if edge["out"] > 0 else edge["at"] - box.bottom
    return box.right - edge["at"] if edge["out"] > 0 else edge["at"] - box.left


def zone_box(edge, along, outward, inward):
    low, high = edge["low"] - along, edge["high"] + along
    near, far = (edge["at"] - inward, edge["at"] + outward) if edge["out"] > 0 else \
        (edge["at"] - outward, edge["at"] + inward)
    return db.Box(low, near, high, far) if edge["axis"] == "y" else db.Box(near, low, far, high)


# The part of the plane beyond an edge that it answers for: past a convex end it runs on as far as it reaches, and
# at a concave end it stops at the corner's diagonal, beyond which the other edge of the corner answers.
def reach_zone(edge, die):
    depth = edge["reach"]
    low_concave, high_concave = edge["concave"]
    inner = [edge["low"] - (0 if low_concave else depth), edge["high"] + (0 if high_concave else depth)]
    outer = [edge["low"] + (depth if low_concave else -depth), edge["high"] - (depth if high_concave else -depth)]
    far = edge["at"] + edge["out"] * depth
    points = [(inner[0], edge["at"]), (inner[1], edge["at"]), (outer[1], far), (outer[0], far)]
    if edge["axis"] == "x":
        points = [(y, x) for x, y in points]
    return db.Region(db.Polygon([db.Point(x, y) for x, y in points])) - die


def distance(edge, box):
    if edge["axis"] == "y":
        along = max(edge["low"] - box.right, box.left - edge["high"], 0)
        across = max(box.bottom - edge["at"], edge["at"] - box.top, 0)
    else:
        along = max(edge["low"] - box.top, box.bottom - edge["high"], 0)
        across = max(box.left - edge["at"], edge["at"] - box.right, 0)
    return math.hypot(along, across)


def boxes(polygon):
    if polygon.is_box():
        return [polygon.bbox()]
    return [part.bbox() for part in polygon.decompose_trapezoids()]


# MEASURE
# Per edge: the furthest reach of a shape past the outline, the smallest distance of a shape's part inside it from
# the edge, the shapes that reach past the edge and the shapes nearer to it than the margin, as drawn.
def measure(shapes, die, edges, margin, depth, names=None):
    merged = shapes.merged()
    outside = merged - die
    inside = merged & die
    result = {}
    for name in names or edges:
        edge = edges[name]
        zone = reach_zone(edge, die)
        past = outside & zone
        near = inside & db.Region(zone_box(edge, depth, 0, depth))
        nearest = None
        for polygon in near.each():
            for box in boxes(polygon):
                value = distance(edge, box)
                nearest = value if nearest is None else min(nearest, value)
        drawn_past = shapes.overlapping(zone).count()
        drawn_near = 0
        for polygon in shapes.interacting(db.Region(zone_box(edge, margin, 0, margin))).each():
            if any(distance(edge, box) < margin for box in boxes(polygon)):
                drawn_near += 1
        result[name] = {"reach": 0 if past.is_empty() else beyond(edge, past.bbox()), "inside": nearest,
                        "past": drawn_past, "near": drawn_near}
    return result, outside


def collect(layout, top, indexes, search):
    shapes = db.Region()
    shapes.merged_semantics = False
    for index in indexes:
        shapes.insert(db.RecursiveShapeIterator(layout, top, index, search, True))
    return shapes


def pin_edge(edges, box):
    ranked = sorted((distance(edge, box), name) for name, edge in edges.items())
    return ranked[0][1]


def clearance(reach, inside, margin):
    """reach + margin where a shape passes the outline, otherwise max(0, margin - inside)"""
    return reach + margin if reach > 0 else max(0.0, margin - inside)


def read_level(gds_path, def_path, layers_path):
    for path in (gds_path, def_path, layers_path):
        if not os.path.isfile(path):
            raise ClearanceError(f"no file {path}")
    names = kit_layers(layers_path)
    try:
        units, points, pins = routed_pins(def_path)
    except ValueError as error:
        raise ClearanceError(str(error))
    if len(points) < 4:
        raise ClearanceError(f"{def_path}: DIEAREA not understood")
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ClearanceError(f"{gds_path}: {len(tops)} top cells")
    top = tops[0]
    scale = 1.0 / (units * layout.dbu)
    points = [(round(x * scale), round(y * scale)) for x, y in points]
    edges = outline_edges(points)
    die = db.Region(db.Polygon([db.Point(x, y) for x, y in points]))
    counted, left_out = classify(layout, top, names)
    signal = {}
    for pin in pins.values():
        if pin["use"] != "SIGNAL":
            continue
        for layer, values in pin["shapes"]:
            box = db.Box(*(round(value * scale) for value in values))
            signal.setdefault(layer, {}).setdefault(pin_edge(edges, box), db.Region()).insert(box)
    if not signal:
        raise ClearanceError(f"{def_path}: no signal pin")
    for layer in signal:
        if layer not in counted:
            raise ClearanceError(f"the pins on {layer} have no drawn shape of that layer in the GDS")
    return layout, top, die, edges, counted, left_out, signal


def level_rows(gds_path, def_path, layers_path):
    layout, top, die, edges, counted, left_out, signal = read_level(gds_path, def_path, layers_path)
    dbu = layout.dbu
    frame = db.Region(top.bbox().enlarged(1, 1)) + die
    zones = db.Region()
    for edge in edges.values():
        zones += reach_zone(edge, die)
    rows = []
    for layer in sorted(counted, key=lambda name: list(MARGINS).index(name)):
        margin = round(MARGINS[layer] / dbu)
        depth = round(DEPTH_UM / dbu)
        pending = list(EDGES)
        found = {}
        while pending:
            core = die.sized(-depth)
            shapes = collect(layout, top, counted[layer], frame - core)
            pinned = db.Region()
            if layer in signal:
                every = db.Region()
                for region in signal[layer].values():
                    every += region
                pinned = shapes.overlapping(every)
                shapes = shapes.not_overlapping(every)
            measured, outside = measure(shapes, die, edges, margin, depth, pending)
            for name in list(pending):
                nearest = measured[name]["inside"]
                if nearest is not None and (nearest < depth or core.is_empty()):
                    found[name] = measured[name]
                    pending.remove(name)
            if pending and core.is_empty():
                raise ClearanceError(f"{layer}: no shape inside the outline near {', '.join(pending)}")
            depth *= 4
        stray = outside - zones
        if not stray.is_empty():
            raise ClearanceError(f"{layer}: shapes past the outline away from every edge, first at {stray.bbox()}")
        for name in EDGES:
            figures = found[name]
            rows.append({"layer": layer, "edge": name, "margin": MARGINS[layer], "pin": False,
                         "reach": figures["reach"] * dbu, "inside": figures["inside"] * dbu,
                         "past": figures["past"], "near": figures["near"]})
        for name in EDGES:
            if name not in signal.get(layer, {}):
                continue
            region = signal[layer][name]
            own = pinned.overlapping(region) + region
            own.merged_semantics = False
            measured, _ = measure(own, die, edges, margin, round(DEPTH_UM / dbu), [name])
            figures = measured[name]
            if figures["inside"] is None:
                raise ClearanceError(f"{layer} pins on {name}: no shape inside the outline")
            rows.append({"layer": f"{layer}.pin", "edge": name, "margin": MARGINS[layer], "pin": True,
                         "reach": figures["reach"] * dbu, "inside": figures["inside"] * dbu,
                         "past": figures["past"], "near": figures["near"]})
    if not rows:
        raise ClearanceError("empty result")
    for row in rows:
        row["clearance"] = clearance(row["reach"], row["inside"], row["margin"])
    return rows, left_out


# OUTPUT
def show(rows, left_out):
    print(f"{'layer':<14}{'edge':<13}{'reach':>8}{'inside':>9}{'margin':>8}{'clearance':>11}{'past':>8}{'near':>8}")
    for row in rows:
        print(f"{row['layer']:<14}{row['edge']:<13}{row['reach']:>8.3f}{row['inside']:>9.3f}{row['margin']:>8.3f}"
              f"{row['clearance']:>11.3f}{row['past']:>8}{row['near']:>8}")
    print("um; past counts the drawn shapes that reach past the edge, near those within the margin of it")
    print(f"left out: {', '.join(left_out) if left_out else 'nothing'}")


def write_rows(path, level, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([level, row["layer"], row["edge"], f"{row['reach']:.3f}", f"{row['inside']:.3f}",
                             f"{row['clearance']:.3f}"])


def read_rows(path):
    if not os.path.isfile(path):
        raise ClearanceError(f"no file {path}")
    with open(path) as text:
        lines = [line for line in text if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise ClearanceError(f"{path}: columns {reader.fieldnames}, not {COLUMNS}")
    rows = list(reader)
    for number, row in enumerate(rows, 2):
        try:
            for column in COLUMNS[3:]:
                float(row[column])
        except (TypeError, ValueError):
            raise ClearanceError(f"{path}: row {number} not understood: {row}")
    if not rows:
        raise ClearanceError(f"{path}: no rows")
    return rows


def report(arguments):
    rows, left_out = level_rows(arguments.gds, arguments.def_path, arguments.layers)
    show(rows, left_out)
    write_rows(arguments.out, arguments.level, rows)
    print(f"OUTLINE CLEARANCE REPORT: {len(rows)} rows of {arguments.level} from {arguments.gds} in {arguments.out}")
    return 0


def require(arguments):
    rows, left_out = level_rows(arguments.gds, arguments.def_path, arguments.layers)
    show(rows, left_out)
    failed = 0
    for row in rows:
        if row["pin"]:
            good = row["reach"] == 0
            rule = "pins exempt from the margin"
        else:
            good = row["reach"] == 0 and row["inside"] >= row["margin"] - 5e-4
            rule = f"{row['near']} shapes within {row['margin']:.3f} um of it, the nearest {row['inside']:.3f} um inside"
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {row['layer']} {row['edge']}: {row['past']} shapes past the outline "
              f"by up to {row['reach']:.3f} um, {rule}")
    if failed:
        print(f"OUTLINE CLEARANCE FAIL: {failed} of {len(rows)} layer edges")
        return 1
    print(f"OUTLINE CLEARANCE PASS: {len(rows)} layer edges")
    return 0


def table(arguments):
    levels = []
    rows = []
    for path in arguments.reports:
        found = read_rows(path)
        names = {row["level"] for row in found}
        if len(names) != 1 or names & set(levels):
            raise ClearanceError(f"{path}: levels {sorted(names)}, not one new level")
        levels += names
        rows += found
    notes = [f"{level} is {NOT_HANDED_OFF[level]}, not handed off" for level in levels if level in NOT_HANDED_OFF]
    with open(arguments.out, "w", newline="") as out:
        out.write(f"# generated by make {arguments.target}; clearance_um is reach_um + the layer's margin where a "
                  f"shape passes the outline and max(0, margin - inside_um) otherwise"
                  f"{''.join('; ' + note for note in notes)}\n")
        writer = csv.DictWriter(out, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"OUTLINE CLEARANCE TABLE: {len(rows)} rows of {', '.join(levels)} in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    for mode in ("report", "require"):
        one = modes.add_parser(mode)
        one.add_argument("--gds", required=True)
        one.add_argument("--def", dest="def_path", required=True)
        one.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
        if mode == "report":
            one.add_argument("--level", required=True)
            one.add_argument("--out", required=True)
    joined = modes.add_parser("table")
    joined.add_argument("--target", required=True)
    joined.add_argument("--out", required=True)
    joined.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    try:
        return {"report": report, "require": require, "table": table}[arguments.mode](arguments)
    except ClearanceError as error:
        print(f"OUTLINE CLEARANCE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
