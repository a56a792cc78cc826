import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import outline_clearance as clearance  # noqa: E402
from check_handoff import routed_pins  # noqa: E402

# Each fault with the shape that it adds, its layer, edge, distance inside the edge and side in um, and the failure line that it must give.
FAULTS = {
    "metal1_west": ("one Metal1 shape 0.1 um past the west edge", "Metal1", "west", -0.1, 0.5,
                    "FAIL Metal1 west:"),
    "topmetal1_notch_east": ("one TopMetal1 shape 1.0 um inside the notch's east-facing edge", "TopMetal1",
                             "notch_east", 1.0, 2.0, "FAIL TopMetal1 notch_east:"),
}
# The clean GDS has one square a layer at each edge, exactly its margin inside, and the DEF's signal pins.
CLEAN_SIZE_UM = 2.0


def level(def_path, layers_path):
    units, points, pins = routed_pins(def_path)
    numbers = {name: key for key, name in clearance.kit_layers(layers_path).items()}
    return units, points, clearance.outline_edges(points), pins, numbers


def layer_index(layout, numbers, name):
    layer, datatype = numbers[f"{name}.drawing"]
    return layout.layer(layer, datatype)


# A square whose outer side lies the given distance inside the edge, a third of the way along it, which keeps it off
# the pins of revision D's edges
def square(edge, inside, side):
    middle = edge["low"] + (edge["high"] - edge["low"]) // 3
    outer = edge["at"] - edge["out"] * inside
    inner = outer - edge["out"] * side
    low, high = sorted((outer, inner))
    if edge["axis"] == "y":
        return db.Box(middle - side // 2, low, middle + side // 2, high)
    return db.Box(low, middle - side // 2, high, middle + side // 2)


def clean(def_path, layers_path, target):
    units, points, edges, pins, numbers = level(def_path, layers_path)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    cell = layout.create_cell("slc")
    boundary = numbers["prBoundary.drawing"]
    cell.shapes(layout.layer(*boundary)).insert(db.Polygon([db.Point(x, y) for x, y in points]))
    side = round(CLEAN_SIZE_UM * units)
    for name, margin in clearance.MARGINS.items():
        if f"{name}.drawing" not in numbers:
            continue
        index = layer_index(layout, numbers, name)
        for edge in edges.values():
            cell.shapes(index).insert(square(edge, round(margin * units), side))
    for pin in pins.values():
        if pin["use"] == "SIGNAL":
            for layer, box in pin["shapes"]:
                cell.shapes(layer_index(layout, numbers, layer)).insert(db.Box(*box))
    layout.write(target)
    print(f"clean: {len(clearance.MARGINS)} layers at their margins inside each edge and the signal pins, in {target}")


def main():
    if sys.argv[1] == "--expect":
        print(FAULTS[sys.argv[2]][-1])
        return
    if sys.argv[1] == "clean":
        clean(*sys.argv[2:])
        return
    fault, def_path, layers_path, source, target = sys.argv[1:]
    if fault not in FAULTS:
        sys.exit(f"no fault {fault}, only {', '.join(FAULTS)}")
    description, name, edge_name, inside, side, _ = FAULTS[fault]
    units, _, edges, _, numbers = level(def_path, layers_path)
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1 or abs(layout.dbu * units - 1.0) > 1e-9:
        sys.exit(f"{source}: {len(tops)} top cells, database unit {layout.dbu} um against the DEF's {1.0 / units} um")
    tops[0].shapes(layer_index(layout, numbers, name)).insert(
        square(edges[edge_name], round(inside * units), round(side * units)))
    layout.write(target)
    print(f"{fault}: {description}, in {target}")


if __name__ == "__main__":
    main()
