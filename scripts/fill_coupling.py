import argparse
import json
import math
import os
import re
import resource
import sys
import time

import numpy as np

# LAYERS
# Routing layers with the GDS layer of their fill (datatype 22), as scripts/fill_gds.py draws it. Activ fill lies
# under Metal1 and TopMetal1 has no fill in the block.
FILL_DATATYPE = 22
FILL_LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BELOW = {"Metal1": "Activ", "Metal2": "Metal1", "Metal3": "Metal2", "Metal4": "Metal3", "Metal5": "Metal4",
         "TopMetal1": "Metal5"}
ABOVE = {"Metal1": "Metal2", "Metal2": "Metal3", "Metal3": "Metal4", "Metal4": "Metal5"}

# PROCESS FIGURES
# From the SG13G2 Process Specification, Rev. 1.2: metal thickness and the isolator below each metal from section
# 2.16, Layer Thickness Values; the largest area capacitance between neighbouring layers from section 2.17, Parasitic
# Capacitances; the oxide's permittivity, 4.1, from Fig. 1.1.1.
THICKNESS_UM = {"Metal1": 0.42, "Metal2": 0.49, "Metal3": 0.49, "Metal4": 0.49, "Metal5": 0.49, "TopMetal1": 2.0}
ISOLATOR_UM = {"Metal1": 0.64, "Metal2": 0.54, "Metal3": 0.54, "Metal4": 0.54, "Metal5": 0.54, "TopMetal1": 0.85}
AREA_MAX_AF_UM2 = {"Metal1": 69.0, "Metal2": 82.0, "Metal3": 82.0, "Metal4": 82.0, "Metal5": 82.0, "TopMetal1": 49.0}
AREA_TARGET_AF_UM2 = 68.0
EPSILON_AF_UM = 8.854 * 4.1

# The lateral term takes the same maximum over target as the measured area capacitance between metals, which holds
# the spread of the permittivity and of the layer thicknesses.
LATERAL_MAX = AREA_MAX_AF_UM2["Metal2"] / AREA_TARGET_AF_UM2
SEARCH_UM = 3.0
GRID_UM = 4.0
# Fill keeps MFil.c, 0.42 um, from any metal of its layer. A fill box nearer a routed wire than that was drawn for
# another layout.
FILL_SPACE_UM = 0.42


class MeasureError(Exception):
    pass


def fail(message):
    print(f"FILL COUPLING FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ROUTED WIRES
def net_boxes(block):
    """Wire and via boxes of every routed signal net, by layer: {layer: int array (x0, y0, x1, y1, net)}."""
    import odb

    names, rows = [], {layer: [] for layer in METALS}
    via_boxes = {}
    others = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        index = len(names)
        names.append(net.getName())
        walker = odb.dbWirePathItr()
        walker.begin(net.getWire())
        path, piece = odb.dbWirePath(), odb.dbWirePathShape()
        while walker.getNextPath(path):
            while walker.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via.getName() not in via_boxes:
                        via_boxes[via.getName()] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                                                     box.yMax()) for box in via.getBoxes()]
                    x, y = piece.point.getX(), piece.point.getY()
                    for layer, x0, y0, x1, y1 in via_boxes[via.getName()]:
                        if layer in rows:
                            rows[layer].append((x + x0, y + y0, x + x1, y + y1, index))
                else:
                    layer = shape.getTechLayer().getName()
                    if layer in rows:
                        rows[layer].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), index))
                    else:
                        others.add(layer)
    if others:
        raise MeasureError(f"signal wires on layers without a bound: {' '.join(sorted(others))}")
    boxes = {layer: np.array(found, dtype=np.int64).reshape(-1, 5) for layer, found in rows.items()}
    return names, boxes


# FILL
def fill_boxes(gds, dbu):
    """Fill boxes of each layer in database units of the routed design: {layer: int array (x0, y0, x1, y1)}."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MeasureError(f"{gds}: {len(tops)} top cells, expected one")
    scale = layout.dbu / dbu
    boxes = {}
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        region = db.Region() if index is None else db.Region(db.RecursiveShapeIterator(layout, tops[0], index))
        if region.is_empty():
            raise MeasureError(f"no {name} fill ({number}/{FILL_DATATYPE}) in {gds}")
        found = []
        for polygon in region.each():
            pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
            for piece in pieces:
                box = piece.bbox()
                found.append((box.left, box.bottom, box.right, box.top))
        boxes[name] = np.rint(np.array(found, dtype=np.float64) * scale).astype(np.int64)
    return boxes


# GRID SEARCH
def expand(x0, y0, x1, y1, cell):
    """Each rectangle once for every grid cell it touches: (rectangle index, cell key)."""
    cx0, cy0, cx1, cy1 = x0 // cell, y0 // cell, x1 // cell, y1 // cell
    across = cx1 - cx0 + 1
    counts = across * (cy1 - cy0 + 1)
    owner = np.repeat(np.arange(len(x0)), counts)
    step = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column = cx0[owner] + step % across[owner]
    row = cy0[owner] + step // across[owner]
    return owner, column * (1 << 24) + row


def touching(query, boxes, cell):
    """Pairs (query, box) of rectangles that touch or overlap, each pair once."""
    if len(query) == 0 or len(boxes) == 0:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    box_owner, box_key = expand(*boxes[:, :4].T, cell)
    order = np.argsort(box_key, kind="stable")
    box_owner, box_key = box_owner[order], box_key[order]
    query_owner, query_key = expand(*query[:, :4].T, cell)
    first = np.searchsorted(box_key, query_key, "left")
    count = np.searchsorted(box_key, query_key, "right") - first
    pair_query = np.repeat(query_owner, count)
    offset = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    pair_box = box_owner[np.repeat(first, count) + offset]
    pair_key = np.repeat(query_key, count)

    # A pair is kept in the one cell that holds the lower left corner of the two rectangles' common box.
    corner_x = np.maximum(query[pair_query, 0], boxes[pair_box, 0]) // cell
    corner_y = np.maximum(query[pair_query, 1], boxes[pair_box, 1]) // cell
    keep = corner_x * (1 << 24) + corner_y == pair_key
    keep &= (query[pair_query, 0] <= boxes[pair_box, 2]) & (boxes[pair_box, 0] <= query[pair_query, 2])
    keep &= (query[pair_query, 1] <= boxes[pair_box, 3]) & (boxes[pair_box, 1] <= query[pair_query, 3])
    return pair_query[keep], pair_box[keep]


# BOUND
def net_geometry(boxes, grow):
    """The merged metal of each net on one layer: its outer edges and the rectangles of its metal grown by grow."""
    import klayout.db as db

    region = db.Region()
    for x0, y0, x1, y1, net in boxes.tolist():
        region.insert(db.BoxWithProperties(db.Box(x0, y0, x1, y1), {0: net}))
    merged = region.merged()

    edges = []
    for edge in merged.edges().each():
        edges.append((edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y, edge.properties()[0]))
    edges = np.array(edges, dtype=np.int64).reshape(-1, 5)

    grown = []
    for polygon in merged.sized(grow).each():
        net = polygon.properties()[0]
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            grown.append((box.left, box.bottom, box.right, box.top, net))
    return edges, np.array(grown, dtype=np.int64).reshape(-1, 5)


def lateral(edges, widths, fill, dbu, search):
    """Each outer edge against the fill boxes of its layer in front of it: common run, gap and wire width in um, the
    edge's net, and the number of pairs nearer than the fill's spacing."""
    x0, y0, x1, y1, net = edges.T
    horizontal = y0 == y1
    if not np.all(horizontal | (x0 == x1)):
        raise MeasureError("a wire edge is neither horizontal nor vertical")

    # The metal lies to the right of each edge, so its outward normal points to the left.
    up = horizontal & (x1 > x0)
    down = horizontal & (x1 < x0)
    left = ~horizontal & (y1 > y0)
    window = np.stack([np.minimum(x0, x1), np.minimum(y0, y1), np.maximum(x0, x1), np.maximum(y0, y1)], axis=1)
    window[up, 3] += search
    window[down, 1] -= search
    window[left, 0] -= search
    window[~horizontal & ~left, 2] += search
    query, box = touching(window, fill, int(GRID_UM / dbu))

    edge = edges[query]
    target = fill[box]
    along = horizontal[query]
    low = np.where(along, np.minimum(edge[:, 0], edge[:, 2]), np.minimum(edge[:, 1], edge[:, 3]))
    high = np.where(along, np.maximum(edge[:, 0], edge[:, 2]), np.maximum(edge[:, 1], edge[:, 3]))
    run = np.minimum(high, np.where(along, target[:, 2], target[:, 3])) \
        - np.maximum(low, np.where(along, target[:, 0], target[:, 1]))
    gap = np.select([up[query], down[query], left[query]],
                    [target[:, 1] - edge[:, 1], edge[:, 1] - target[:, 3], edge[:, 0] - target[:, 2]],
                    target[:, 0] - edge[:, 0])
    close = np.count_nonzero((run > 0) & (gap < FILL_SPACE_UM / dbu))
    keep = (run > 0) & (gap > 0) & (gap <= search)
    run_um, gap_um = run[keep] * dbu, gap[keep] * dbu
    width_um = widths[edge[keep, 4]] * dbu
    return run_um, gap_um, width_um, edge[keep, 4], close


def bound(names, boxes, fill, dbu):
    """Upper bound of each net's added capacitance by layer of its wire, in aF: {layer: array by net}."""
    count = len(names)
    search = int(round(SEARCH_UM / dbu))
    result = {}
    for layer in METALS:
        wires = boxes[layer]
        total = np.zeros(count)
        if len(wires) == 0:
            result[layer] = total
            continue
        edges, grown = net_geometry(wires, int(round(ISOLATOR_UM[layer] / dbu)))

        # Fill of the same layer: the facing sidewalls as a plate capacitor, and the fringe between the top and bottom
        # faces of the wire and of the fill as for coplanar strips, in each half space.
        if layer in fill:
            narrow = np.minimum(wires[:, 2] - wires[:, 0], wires[:, 3] - wires[:, 1])
            widths = np.zeros(count, dtype=np.int64)
            np.maximum.at(widths, wires[:, 4], narrow)
            run, gap, width, net, close = lateral(edges, widths, fill[layer], dbu, search)
            if close:
                raise MeasureError(f"{close} wire edges on {layer} face fill within {FILL_SPACE_UM} um, so the GDS's "
                                   "fill is not of this layout")
            per_um = LATERAL_MAX * EPSILON_AF_UM * (THICKNESS_UM[layer] / gap + 2 / math.pi * np.log1p(2 * width / gap))
            total += np.bincount(net, weights=per_um * run, minlength=count)

        # Fill of the layers below and above: the area of the fill under the metal grown by one isolator thickness,
        # at the largest area capacitance of the specification. The growth stands for the sidewall fringe.
        for other in (BELOW.get(layer), ABOVE.get(layer)):
            if other is None or other not in fill:
                continue
            query, box = touching(grown, fill[other], int(GRID_UM / dbu))
            width = np.minimum(grown[query, 2], fill[other][box, 2]) - np.maximum(grown[query, 0], fill[other][box, 0])
            height = np.minimum(grown[query, 3], fill[other][box, 3]) - np.maximum(grown[query, 1], fill[other][box, 1])
            area = np.clip(width, 0, None) * np.clip(height, 0, None) * dbu * dbu
            rate = AREA_MAX_AF_UM2[layer] if other == BELOW.get(layer) else AREA_MAX_AF_UM2[other]
            total += np.bincount(grown[query, 4], weights=rate * area, minlength=count)
        result[layer] = total
    return result


# SPEF
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*NAME_MAP", "*PORTS",
               "*POWER_NETS", "*GROUND_NETS"}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
CAP_LINE = re.compile(rf"(\d+) (\S+) ({NUMBER}) ?$")
COUPLING_LINE = re.compile(rf"(\d+) (\S+) (\S+) ({NUMBER}) ?$")
CONN_LINE = re.compile(r"\*[PI] \S+ [IOB]( .*)?$")
MAP_LINE = re.compile(r"(\*\d+) (\S+)$")
PORT_LINE = re.compile(r"\S+ [IOB]( .*)?$")
NET_LINE = re.compile(rf"\*D_NET (\S+) ({NUMBER})$")


def read_spef(path):
    """Header lines, name map and the nets of a SPEF, each net as its name, total and lines. Fails on any line that
    is not of the forms written by the extractor."""
    header, names, nets = [], {}, []
    section, net = "header", None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            body = line.rstrip("\n")
            words = body.split()
            if net is not None:
                net["lines"].append(body)
                if body == "*END":
                    nets.append(net)
                    net, section = None, "between"
                elif body in ("*CONN", "*CAP", "*RES"):
                    section = body
                elif section == "*CONN" and CONN_LINE.match(body):
                    pass
                elif section == "*CAP" and (CAP_LINE.match(body) or COUPLING_LINE.match(body)):
                    pass
                elif section == "*RES" and COUPLING_LINE.match(body):
                    pass
                else:
                    raise MeasureError(f"{path}: unparsed SPEF line {number}: {body}")
                continue
            match = NET_LINE.match(body)
            if match:
                net = {"name": match.group(1), "total": float(match.group(2)), "lines": [body]}
                section = "net"
            elif not words:
                if section != "between":
                    header.append(body)
            elif section == "between":
                raise MeasureError(f"{path}: unparsed SPEF line {number}: {body}")
            elif words[0] in HEADER_KEYS:
                header.append(body)
                section = {"*NAME_MAP": "map", "*PORTS": "ports"}.get(words[0], section)
            elif section == "map" and MAP_LINE.match(body):
                names[words[0]] = words[1]
                header.append(body)
            elif section == "ports" and PORT_LINE.match(body):
                header.append(body)
            else:
                raise MeasureError(f"{path}: unparsed SPEF line {number}: {body}")
    if net is not None:
        raise MeasureError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise MeasureError(f"{path}: no *D_NET")
    return header, names, nets


def spread(net, added_pf):
    """The net's lines with added_pf more ground capacitance, shared by its nodes in proportion to their own
    capacitance, ground and coupling. A net without any goes on its first node."""
    lines = net["lines"]
    section, grounds, weights, couplings = None, {}, {}, []
    for position, body in enumerate(lines):
        if body in ("*CONN", "*CAP", "*RES", "*END"):
            section = body
        elif section == "*CAP":
            words = body.split()
            if len(words) == 3:
                grounds[words[1]] = position
                weights[words[1]] = weights.get(words[1], 0.0) + float(words[2])
            else:
                couplings.append(words)
    if not grounds:
        raise MeasureError(f"net {net['name']} has no ground capacitance line")
    for _, first, second, value in couplings:
        for node in (first, second):
            if node in grounds:
                weights[node] += float(value)
    total_weight = sum(weights.values())
    first_node = min(grounds.values())
    out = list(lines)
    for node, position in grounds.items():
        share = weights[node] / total_weight if total_weight > 0 else float(position == first_node)
        index, name, value = lines[position].split()
        out[position] = f"{index} {name} {float(value) + added_pf * share:.6g}"
    out[0] = f"*D_NET {net['name']} {net['total'] + added_pf:.6g}"
    return out


def write_spef(path, header, nets, added_pf):
    with open(path, "w") as text:
        for body in header:
            text.write(body + "\n")
        for net in nets:
            added = added_pf.get(net["name"], 0.0)
            for body in (spread(net, added) if added > 0 else net["lines"]):
                text.write(body + "\n")
            text.write("\n")


def same_spef(first, second):
    """The first line at which two SPEFs differ, the date aside, or None."""
    with open(first) as one, open(second) as two:
        for number, (line, other) in enumerate(zip(one, two), 1):
            if line != other and not (line.startswith("*DATE") and other.startswith("*DATE")):
                return number
        if one.readline() or two.readline():
            return number + 1
    return None


# EXTRACTION WITH GROUNDED FILL
def extract(design, rules, spef):
    design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
    design.evalTclString(f"write_spef {spef}")


def ground_fill(block, fill):
    """The metal fill as wires of the block's ground net, which the extractor takes as ground."""
    import odb

    grounds = [net for net in block.getNets() if net.getSigType() == "GROUND"]
    if not grounds:
        raise MeasureError("the routed design has no ground net")
    swire = odb.dbSWire_create(grounds[0], "ROUTED")
    tech = block.getTech()
    count = 0
    for layer, found in fill.items():
        if layer not in METALS:
            continue
        tech_layer = tech.findLayer(layer)
        for x0, y0, x1, y1 in found.tolist():
            odb.dbSBox_create(swire, tech_layer, x0, y0, x1, y1, "FILLWIRE")
            count += 1
    return grounds[0].getName(), count


def measure(args):
    from openroad import Design, Tech

    start = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    tech = Tech()
    design = Design(tech)
    for lef in args.lef:
        design.evalTclString(f"read_lef {lef}")
    design.evalTclString(f"read_def {args.def_file}")
    block = design.getBlock()
    dbu = 1.0 / block.getDbUnitsPerMicron()

    # INPUTS
    fill = fill_boxes(args.gds, dbu)
    names, boxes = net_boxes(block)
    header, spef_names, signoff_nets = read_spef(args.spef)
    by_name = {plain(spef_names.get(net["name"], net["name"])): net["name"] for net in signoff_nets}
    if len(by_name) != len(signoff_nets) or len({plain(name) for name in names}) != len(names):
        raise MeasureError("two nets have the same name once the escapes are taken out")
    unknown = [name for name in names if plain(name) not in by_name]
    if unknown:
        raise MeasureError(f"{len(unknown)} routed nets not found in {args.spef}, first {unknown[0]}")
    design_nets = {plain(net.getName()) for net in block.getNets()}
    extra = [name for name in by_name if name not in design_nets]
    if extra:
        raise MeasureError(f"{len(extra)} nets of {args.spef} not found in {args.def_file}, first {extra[0]}")
    print(f"{len(names)} routed nets, " + ", ".join(f"{layer} {len(found)} fill boxes" for layer, found in fill.items()),
          flush=True)

    # BOUND BY NET AND LAYER
    by_layer = bound(names, boxes, fill, dbu)
    total_af = sum(by_layer.values())
    print(f"bound: {total_af.sum() / 1e6:.3f} pF over {np.count_nonzero(total_af)} nets, "
          f"{time.monotonic() - start:.0f} s", flush=True)

    # EXTRACTION WITH GROUNDED FILL
    # The extraction of the sign-off run is repeated without fill first, and must give its SPEF again, so that the
    # second run with the fill differs by the fill alone.
    design.evalTclString("define_process_corner -ext_model_index 0 max")
    unfilled = os.path.join(args.out, "unfilled.spef")
    extract(design, args.rules, unfilled)
    differs = same_spef(unfilled, args.spef)
    if differs is not None:
        raise MeasureError(f"the extraction without fill differs from {args.spef} at line {differs}")
    os.remove(unfilled)
    ground, placed = ground_fill(block, fill)
    grounded = os.path.join(args.out, "grounded.spef")
    extract(design, args.rules, grounded)
    _, grounded_names, grounded_nets = read_spef(grounded)
    grounded_total = {net["name"]: net["total"] for net in grounded_nets}
    if grounded_names != spef_names or set(grounded_total) != {net["name"] for net in signoff_nets}:
        raise MeasureError(f"{grounded} does not name the nets of {args.spef}")
    print(f"extraction with {placed} fill boxes on {ground}: {time.monotonic() - start:.0f} s", flush=True)

    # SPEF WITH THE BOUND
    added_pf = {by_name[plain(name)]: total_af[index] * 1e-6 for index, name in enumerate(names)}
    write_spef(os.path.join(args.out, "bound.spef"), header, signoff_nets, added_pf)

    # NET TABLE
    signoff_total = {net["name"]: net["total"] for net in signoff_nets}
    with open(os.path.join(args.out, "nets.tsv"), "w") as table:
        table.write("\t".join(["net", "signoff_ff", "bound_ff"] + [f"bound_{layer}_ff" for layer in METALS]
                              + ["grounded_ff"]) + "\n")
        for index, name in enumerate(names):
            key = by_name[plain(name)]
            row = [plain(name), f"{signoff_total[key] * 1e3:.4f}", f"{total_af[index] * 1e-3:.4f}"]
            row += [f"{by_layer[layer][index] * 1e-3:.4f}" for layer in METALS]
            row.append(f"{(grounded_total[key] - signoff_total[key]) * 1e3:.4f}")
            table.write("\t".join(row) + "\n")
    summary = {
        "spef": args.spef,
        "rules": args.rules,
        "nets": len(names),
        "fill_boxes": {layer: len(found) for layer, found in fill.items()},
        "signoff_pf": sum(signoff_total.values()),
        "bound_pf": float(total_af.sum()) * 1e-6,
        "bound_by_layer_pf": {layer: float(by_layer[layer].sum()) * 1e-6 for layer in METALS},
        "grounded_pf": sum(grounded_total.values()),
        "seconds": time.monotonic() - start,
        "peak_mb": resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024,
    }
    with open(os.path.join(args.out, "measure.json"), "w") as text:
        json.dump(summary, text, indent=1)
    print(f"measured in {summary['seconds']:.0f} s, peak {summary['peak_mb']:.0f} MB", flush=True)


# REPORT
def read_paths(path, check):
    """Worst slack of the design and the paths of one timing table of the given check."""
    design, paths, peak = None, [], None
    try:
        with open(path) as text:
            for line in text:
                words = line.rstrip("\n").split("\t")
                if words[0] == "design" and len(words) == 4:
                    if words[3] != check:
                        raise MeasureError(f"{path} times {words[3]}, {check} wanted")
                    design = (float(words[1]), words[2])
                elif words[0] == "path" and len(words) >= 5:
                    paths.append({"slack": float(words[1]), "endpoint": words[2], "startpoint": words[3],
                                  "nets": words[4:]})
                elif words[0] == "run" and len(words) == 3:
                    peak = (float(words[1]), float(words[2]))
                else:
                    raise MeasureError(f"{path}: unparsed line: {line.strip()}")
    except FileNotFoundError:
        raise MeasureError(f"no timing table {path}")
    if design is None or not paths or peak is None:
        raise MeasureError(f"{path} is incomplete")
    return design, paths, peak


def read_corner(folder, spef, check, count):
    """The measure of one corner and its timing tables, checked against each other."""
    with open(os.path.join(folder, "measure.json")) as text:
        summary = json.load(text)
    if summary["spef"] != spef:
        raise MeasureError(f"{folder} was measured against {summary['spef']}, not {spef}")
    nets = {}
    with open(os.path.join(folder, "nets.tsv")) as text:
        columns = text.readline().rstrip("\n").split("\t")
        for line in text:
            words = line.rstrip("\n").split("\t")
            nets[words[0]] = dict(zip(columns[1:], map(float, words[1:])))
    if len(nets) != summary["nets"]:
        raise MeasureError(f"{folder}/nets.tsv holds {len(nets)} nets, the measure {summary['nets']}")

    tables = {name: read_paths(os.path.join(folder, f"paths_{name}.tsv"), check)
              for name in ("signoff", "bound", "grounded")}
    worst = tables["signoff"][1][:count]
    if len(worst) < count:
        raise MeasureError(f"the sign-off {check} table has {len(worst)} paths, {count} wanted")
    for name in ("bound", "grounded"):
        endpoints = [path["endpoint"] for path in tables[name][1]]
        if endpoints[:count] != [path["endpoint"] for path in worst]:
            raise MeasureError(f"{folder}/paths_{name}.tsv does not time the sign-off table's endpoints in its order")
    missing = sorted({net for path in worst for net in path["nets"] if net not in nets})
    if missing:
        raise MeasureError(f"{len(missing)} nets of the worst {check} paths not found in {folder}/nets.tsv, "
                           f"first {missing[0]}")
    return {"summary": summary, "nets": nets, "tables": tables, "worst": worst}


def corner_lines(check, corner):
    """The tables of one corner, and the largest bound on the nets of its worst paths."""
    summary, nets, tables, worst = corner["summary"], corner["nets"], corner["tables"], corner["worst"]
    lines = ["Design", "~~~~~~", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - SPEF", "     - wire capacitance (pF)", f"     - worst {check} slack (ns)", "     - change (ps)",
             "     - worst endpoint"]
    base = tables["signoff"][0][0]
    for name, label, total in (("signoff", "sign-off", summary["signoff_pf"]),
                               ("bound", "sign-off plus the bound", summary["signoff_pf"] + summary["bound_pf"]),
                               ("grounded", "extraction with grounded fill", summary["grounded_pf"])):
        slack, endpoint = tables[name][0]
        lines += [f"   * - {label}", f"     - {total:.1f}", f"     - {slack:+.4f}",
                  f"     - {(slack - base) * 1e3:+.1f}", f"     - {endpoint}"]
    lines += ["", "Bound by layer of the wire (pF): " + ", ".join(
        f"{layer} {value:.1f}" for layer, value in summary["bound_by_layer_pf"].items()) + ".", ""]

    listed = {"setup": "launch clock and data", "hold": "launch clock, data and capture clock"}[check]
    lines += ["Worst paths", "~~~~~~~~~~~", "",
              f"Slack in ns by endpoint, and the largest added capacitance in fF on any net of the path ({listed}).",
              "", ".. list-table::", "   :header-rows: 1", "",
              "   * - endpoint", "     - sign-off", "     - bound", "     - grounded fill", "     - largest bound",
              "     - largest grounded"]
    largest = {"bound_ff": (0.0, None), "grounded_ff": (0.0, None)}
    for rank, path in enumerate(worst):
        row = [path["endpoint"], f"{path['slack']:+.4f}", f"{tables['bound'][1][rank]['slack']:+.4f}",
               f"{tables['grounded'][1][rank]['slack']:+.4f}"]
        for key in ("bound_ff", "grounded_ff"):
            value, net = max((nets[net][key], net) for net in path["nets"])
            row.append(f"{value:.2f} ({net})")
            if value > largest[key][0]:
                largest[key] = (value, net)
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    lines += ["", f"On the nets of these paths the bound adds at most {largest['bound_ff'][0]:.2f} fF "
              f"({largest['bound_ff'][1]}) and the grounded fill {largest['grounded_ff'][0]:.2f} fF "
              f"({largest['grounded_ff'][1]}).", ""]

    lines += ["Largest added capacitance", "~~~~~~~~~~~~~~~~~~~~~~~~~", "", ".. list-table::", "   :header-rows: 1",
              "", "   * - net", "     - sign-off (fF)", "     - bound (fF)", "     - grounded fill (fF)"]
    for net, values in sorted(nets.items(), key=lambda item: -item[1]["bound_ff"])[:10]:
        lines += [f"   * - {net}", f"     - {values['signoff_ff']:.2f}", f"     - {values['bound_ff']:.2f}",
                  f"     - {values['grounded_ff']:.2f}"]
    under = sum(1 for values in nets.values() if values["grounded_ff"] > values["bound_ff"] + 1e-3)
    lines += ["", f"The extraction with grounded fill exceeds the bound on {under} of {len(nets)} nets.", ""]
    return lines, largest["bound_ff"][0]


def report(args):
    corners = {"setup": ("Setup at slow", read_corner(args.out, args.spef, "setup", args.paths)),
               "hold": ("Hold at fast", read_corner(args.fast_out, args.fast_spef, "hold", args.paths))}
    lines = ["Fill coupling", "=============", ""]
    lines += [f"Routed DEF ``{args.def_file}``, filled GDS ``{args.gds}``, sign-off SPEF ``{args.spef}`` at slow "
              f"and ``{args.fast_spef}`` at fast.", ""]
    largest = {}
    for check, (title, corner) in corners.items():
        lines += [title, "-" * len(title), ""]
        found, largest[check] = corner_lines(check, corner)
        lines += found

    runs = []
    for title, corner in corners.values():
        summary, tables = corner["summary"], corner["tables"]
        runs.append(f"{title}: measure {summary['seconds']:.0f} s at {summary['peak_mb']:.0f} MB peak; timing "
                    + ", ".join(f"{name} {tables[name][2][0]:.0f} s at {tables[name][2][1]:.0f} MB"
                                for name in ("signoff", "bound", "grounded")) + ".")
    lines += ["Run", "---", "", "\n\n".join(runs)]
    with open(os.path.join(args.out, "report.rst"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    slacks = {check: " ".join(f"{name} {corner['tables'][name][0][0]:+.4f}"
                              for name in ("signoff", "bound", "grounded"))
              for check, (_, corner) in corners.items()}
    print(f"FILL COUPLING PASS: worst setup slack at slow {slacks['setup']} ns; worst hold slack at fast "
          f"{slacks['hold']} ns; largest bound on the worst {args.paths} paths {largest['setup']:.2f} fF at slow, "
          f"{largest['hold']:.2f} fF at fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["measure", "report"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spef", required=True,
                        help="the sign-off run's SPEF of the corner measured, or at slow for report")
    parser.add_argument("--rules", help="the extraction rules of that SPEF")
    parser.add_argument("--fast-spef", help="the sign-off run's SPEF at fast, for report")
    parser.add_argument("--fast-out", help="the folder of the measure at fast, for report")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.step == "measure":
            if not args.rules or not args.lef:
                raise MeasureError("measure needs --rules and --lef")
            measure(args)
        else:
            if not args.fast_spef or not args.fast_out:
                raise MeasureError("report needs --fast-spef and --fast-out")
            report(args)
    except MeasureError as error:
        fail(error)


if __name__ == "__main__":
    main()
