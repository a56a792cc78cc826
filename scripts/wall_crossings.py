import argparse
import os
import sys

import odb
from openroad import Design, Tech

SRAM_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
               "RM_IHPSG13_1P_256x16_c2_bm_bist"]
SUPPLY_NETS = {"VDD", "VSS"}


def load(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    tech = Tech()
    tech.readLef(os.path.join(platform, "sg13g2_tech.lef"))
    tech.readLef(os.path.join(platform, "sg13g2_stdcell.lef"))
    for name in SRAM_MACROS:
        tech.readLef(os.path.join(sram, name + ".lef"))
    design = Design(tech)
    design.readDef(def_path)
    return tech, design, design.getBlock()


# A cut is a line across the block: "y=VALUE:LOW:HIGH" for a horizontal line from x = LOW to HIGH, crossed by
# north-south wires, or "x=VALUE:LOW:HIGH" for an upright one, crossed by east-west wires.
def parse_cut(text):
    try:
        axis_value, low, high = text.split(":")
        axis, value = axis_value.split("=")
        if axis not in ("x", "y"):
            raise ValueError
        return axis, float(value), float(low), float(high)
    except ValueError:
        raise SystemExit(f"WALL CROSSINGS FAIL: cut {text} is not x=VALUE:LOW:HIGH or y=VALUE:LOW:HIGH")


def wire_boxes(net, dbu):
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    path, piece = odb.dbWirePath(), odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                yield shape.getTechLayer().getName(), (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu,
                                                       shape.yMax() / dbu)


def crossings(block, cut):
    axis, value, low, high = cut
    dbu = block.getDbUnitsPerMicron()
    by_layer = {}
    nets = set()
    for net in block.getNets():
        if net.getName() in SUPPLY_NETS or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer, (x0, y0, x1, y1) in wire_boxes(net, dbu):
            if axis == "y":
                crosses = y0 < value < y1 and low <= (x0 + x1) / 2 <= high
            else:
                crosses = x0 < value < x1 and low <= (y0 + y1) / 2 <= high
            if crosses:
                by_layer.setdefault(layer, set()).add(net.getName())
                nets.add(net.getName())
    return by_layer, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_def")
    parser.add_argument("cuts", nargs="+")
    args = parser.parse_args()
    tech, design, block = load(args.routed_def)
    if block is None:
        print(f"WALL CROSSINGS FAIL: {args.routed_def} holds no design")
        sys.exit(1)
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    if routed == 0:
        print(f"WALL CROSSINGS FAIL: {args.routed_def} has no routed wires")
        sys.exit(1)
    for text in args.cuts:
        by_layer, nets = crossings(block, parse_cut(text))
        layers = ", ".join(f"{layer} {len(names)}" for layer, names in sorted(by_layer.items()))
        print(f"{text}: {len(nets)} nets cross ({layers or 'none'})")


main()
