#!/usr/bin/env python3
"""Local density of a filled GDS in 800 um windows, each measured over its part inside the block's outline."""
import argparse
import multiprocessing
import sys

import klayout.db as db

# LAYERS AND LIMITS
# (name, layer, minimum, maximum) of the kit's window rules AFil.g2, AFil.g3, MFil.h and MFil.k. Fill is
# datatype 22 and slits, datatype 24, are taken out of metal.
LAYERS = [("Activ", 1, 0.25, 0.65), ("Metal1", 8, 0.25, 0.75), ("Metal2", 10, 0.25, 0.75),
          ("Metal3", 30, 0.25, 0.75), ("Metal4", 50, 0.25, 0.75), ("Metal5", 67, 0.25, 0.75)]
WINDOW_UM = 800.0
STEP_UM = 400.0
BOUNDARY = (189, 0)

SHARED = {}


def material(layout, cell, layer, box):
    """Drawing and fill shapes of a layer inside a box, merged, slits taken out."""
    region, slits = db.Region(), db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        shapes = db.Region(db.RecursiveShapeIterator(layout, cell, index, box, True))
        if info.datatype in (0, 22):
            region += shapes
        elif info.datatype == 24:
            slits += shapes
    return (region.merged() - slits) & db.Region(box)


def window(job):
    box = db.Box(*job)
    layout, cell, outline = SHARED["layout"], SHARED["cell"], SHARED["outline"]
    inside = outline & db.Region(box)
    area = inside.area()
    return [(name, (material(layout, cell, layer, box) & inside).area() / area) for name, layer, _, _ in LAYERS]


def starts(low, high, size, step):
    """Window origins on a regular step from the low edge, and one more flush with the high edge."""
    origins = list(range(low, high - size + 1, step)) or [low]
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"DENSITY WINDOWS FAIL: {len(tops)} top cells in {args.gds}")
    cell = tops[0]
    index = layout.find_layer(*BOUNDARY)
    if index is None or cell.shapes(index).is_empty():
        sys.exit(f"DENSITY WINDOWS FAIL: no boundary on {BOUNDARY[0]}/{BOUNDARY[1]} in {args.gds}")
    outline = db.Region(cell.shapes(index)).merged()
    extent = outline.bbox()
    size = int(round(WINDOW_UM / layout.dbu))
    step = int(round(STEP_UM / layout.dbu))
    jobs = []
    for x in starts(extent.left, extent.right, size, step):
        for y in starts(extent.bottom, extent.top, size, step):
            box = db.Box(x, y, x + size, y + size)
            if not (outline & db.Region(box)).is_empty():
                jobs.append((box.left, box.bottom, box.right, box.top))

    SHARED.update(layout=layout, cell=cell, outline=outline)
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(window, jobs, chunksize=1)

    failures = 0
    dbu = layout.dbu
    print("window (um)".ljust(34) + "".join(name.rjust(9) for name, _, _, _ in LAYERS))
    for job, densities in zip(jobs, results):
        left, bottom, right, top = (value * dbu for value in job)
        row = f"({left:7.1f} {bottom:7.1f} {right:7.1f} {top:7.1f})".ljust(34)
        for (name, density), (_, _, low, high) in zip(densities, LAYERS):
            mark = " " if low <= density <= high else "*"
            failures += mark == "*"
            row += f"{100 * density:7.1f}%{mark}"
        print(row)
    if failures:
        print(f"DENSITY WINDOWS FAIL: {failures} window densities outside their limits (marked *)")
        sys.exit(1)
    print(f"DENSITY WINDOWS PASS: {len(jobs)} windows, every layer within its limits over the part inside the outline")


if __name__ == "__main__":
    main()
