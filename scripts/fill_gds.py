#!/usr/bin/env python3
"""Add the block's boundary and density fill to a merged GDS."""
import argparse
import multiprocessing
import sys

import klayout.db as db

# LAYERS
# (layer, datatype) of the kit's drawing layers; fill goes on datatype 22 of its layer.
ACTIV = 1
GATPOLY = 5
CONT = 6
NWELL = 31
NBULAY = 32
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22
BOUNDARY = (189, 0)
OUTLINE = (189, 4)

# RULES
# Spacings are the kit's filler rules with a small margin on the grid. Fill keeps off the block's edge, so that the
# chip's own shapes beside the block never come near it, and off the macros, whose layouts are their owners'.
EDGE_UM = 2.0
MACRO_UM = 1.0
METAL_SPACE_UM = 0.45      # MFil.c 0.42 to any metal of the layer
METAL_FILL_SPACE_UM = 0.6  # MFil.b
ACTIV_SPACE_UM = 0.45      # AFil.c1 0.42
ACTIV_POLY_UM = 1.15       # AFil.c 1.10 to Cont and GatPoly
ACTIV_WELL_UM = 1.05       # AFil.d 1.00 to NWell and nBuLay
ACTIV_FILL_SPACE_UM = 0.5  # AFil.b 0.42
GRID = 5                   # manufacturing grid in database units
RULE_SPACE_UM = 0.43       # MFil.b and AFil.b 0.42 between fill boxes

# Boxes (width, height, x pitch, y pitch), tried in turn on what the larger ones left. Metal fill stays between
# 1 and 5 um wide (MFil.a1, MFil.a2), Activ fill likewise (AFil.a1, AFil.a). Each box is 10 nm over its least size,
# since it is trimmed inward onto the manufacturing grid. The tall and wide bars fit between the Metal1 rails of
# a row of fill cells.
METAL_BOXES = [(3.0, 3.0, 3.6, 3.6), (1.6, 1.6, 2.2, 2.2), (1.01, 2.2, 1.61, 2.8), (2.2, 1.01, 2.8, 1.61),
               (1.01, 1.01, 1.61, 1.61)]
ACTIV_BOXES = [(4.0, 4.0, 4.5, 4.5), (2.0, 2.0, 2.5, 2.5), (1.01, 1.01, 1.51, 1.51)]

TILE_UM = 250.0
HALO_UM = 3.0


def region_in(cell, layout, layer, datatype, box):
    """Every shape of a layer, all datatypes but fill, flattened within a box."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or (datatype is not None and info.datatype != datatype):
            continue
        if info.datatype == FILL_DATATYPE:
            continue
        region.insert(db.RecursiveShapeIterator(layout, cell, index, box, True))
    return region & db.Region(box)


def fill_boxes(free, kinds, space, dbu):
    """Boxes on the manufacturing grid that fill a region, largest first."""
    scratch = db.Layout()
    scratch.dbu = dbu
    top = scratch.create_cell("tile")
    marker = scratch.layer(0, 0)
    margin = int(round(space / dbu))
    for width_um, height_um, x_pitch_um, y_pitch_um in kinds:
        if free.is_empty():
            break
        width, height = int(round(width_um / dbu)), int(round(height_um / dbu))
        piece = scratch.create_cell(f"box_{width}_{height}")
        piece.shapes(marker).insert(db.Box(0, 0, width, height))
        # What a box can't enter at all comes back apart from the rest, and both go to the next, smaller box.
        # The parts of a polygon come back as separate polygons, which the fill would place on separate origins, so
        # the region is merged before each box.
        free = free.merged()
        remaining, untouched = db.Region(), db.Region()
        top.fill_region(free, piece.cell_index(), db.Box(0, 0, width, height),
                        db.Vector(int(round(x_pitch_um / dbu)), 0), db.Vector(0, int(round(y_pitch_um / dbu))),
                        None, remaining, db.Vector(margin, margin), untouched)
        free = remaining + untouched
    placed = db.Region()
    for polygon in db.Region(db.RecursiveShapeIterator(scratch, top, marker)).each():
        box = polygon.bbox()
        left, bottom = -(-box.left // GRID) * GRID, -(-box.bottom // GRID) * GRID
        right, top_edge = box.right // GRID * GRID, box.top // GRID * GRID
        placed.insert(db.Box(left, bottom, right, top_edge))

    # Any two boxes nearer than the rule lose both, so that no spacing marker can come from the fill itself.
    placed.merged_semantics = False
    close = placed.space_check(int(round(RULE_SPACE_UM / dbu)), False, db.Metrics.Euclidian)
    if not close.is_empty():
        placed -= placed.interacting(close.polygons(1))
    return [polygon.bbox() for polygon in placed.each()]


def tile_fill(job):
    """Fill boxes of one tile: {layer: [box, ...]}."""
    tile = db.Box(*job)
    layout, cell, inner, macros = SHARED["layout"], SHARED["cell"], SHARED["inner"], SHARED["macros"]
    dbu = layout.dbu
    halo = int(round(HALO_UM / dbu))
    search = tile.enlarged(halo, halo)
    # Fill keeps a little off the tile's edge, so that squares of neighbouring tiles keep their spacing.
    seam = int(round(0.35 / dbu))
    room = inner & db.Region(tile.enlarged(-seam, -seam))

    def grow(region, um):
        return region.sized(int(round(um / dbu)))

    # The macros draw Metal1 to Metal4 and nothing above, so only Metal5 is filled over them.
    result = {}
    for name, layer in METALS.items():
        metal = region_in(cell, layout, layer, None, search)
        free = room - grow(metal, METAL_SPACE_UM)
        if name != "Metal5":
            free -= macros
        result[layer] = fill_boxes(free, METAL_BOXES, METAL_FILL_SPACE_UM, dbu)

    # Activ fill goes only where no cell stands, since no device layer may be added over a cell.
    cells = db.Region()
    for instance in cell.each_overlapping_inst(search):
        cells.insert(instance.bbox())
    activ = region_in(cell, layout, ACTIV, None, search)
    poly = region_in(cell, layout, GATPOLY, None, search) + region_in(cell, layout, CONT, None, search)
    wells = region_in(cell, layout, NWELL, None, search) + region_in(cell, layout, NBULAY, None, search)
    free = room - macros - cells - grow(activ, ACTIV_SPACE_UM) - grow(poly, ACTIV_POLY_UM) - grow(wells, ACTIV_WELL_UM)
    result[ACTIV] = fill_boxes(free, ACTIV_BOXES, ACTIV_FILL_SPACE_UM, dbu)
    return result


SHARED = {}


def fill_spacing(layout, cell):
    """Pairs of fill boxes of one layer nearer than the rule, corners included."""
    close = 0
    for layer in [ACTIV] + list(METALS.values()):
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is None:
            continue
        boxes = db.Region(cell.shapes(index))
        boxes.merged_semantics = False
        close += boxes.space_check(int(round(RULE_SPACE_UM / layout.dbu)), False, db.Metrics.Euclidian).count()
    return close


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--macro-prefix", default="RM_IHPSG13")
    parser.add_argument("--check", action="store_true", help="check the fill of a filled GDS and write nothing")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.check:
        close = fill_spacing(layout, layout.top_cells()[0])
        print(f"FILL {'FAIL' if close else 'PASS'}: {close} pairs of fill boxes nearer than {RULE_SPACE_UM} um")
        sys.exit(1 if close else 0)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: {len(tops)} top cells, expected one")
    cell = tops[0]
    dbu = layout.dbu

    # OUTLINE
    # The merge writes the block's outline on the boundary's outline datatype. The density rules measure the chip
    # over the boundary's drawing datatype, so the L polygon goes there as well, and the empty quarter of the
    # bounding box is not counted as the block's.
    outline_index = layout.find_layer(*OUTLINE)
    if outline_index is None or cell.shapes(outline_index).is_empty():
        sys.exit(f"{args.gds}: no outline on {OUTLINE[0]}/{OUTLINE[1]}")
    outline = db.Region(cell.shapes(outline_index)).merged()
    if outline.count() != 1:
        sys.exit(f"{args.gds}: the outline has {outline.count()} polygons, expected one")
    boundary_index = layout.layer(*BOUNDARY)
    if not cell.shapes(boundary_index).is_empty():
        sys.exit(f"{args.gds}: already has shapes on {BOUNDARY[0]}/{BOUNDARY[1]}")
    cell.shapes(boundary_index).insert(outline)

    macros = db.Region()
    macro_count = 0
    for instance in cell.each_inst():
        if instance.cell.name.startswith(args.macro_prefix):
            macros.insert(instance.bbox())
            macro_count += 1
    if macro_count == 0:
        sys.exit(f"{args.gds}: no macro named {args.macro_prefix}*")
    macros = macros.sized(int(round(MACRO_UM / dbu)))
    inner = outline.sized(-int(round(EDGE_UM / dbu)))

    SHARED.update(layout=layout, cell=cell, inner=inner, macros=macros)
    extent = outline.bbox()
    step = int(round(TILE_UM / dbu))
    jobs = []
    for x in range(extent.left, extent.right, step):
        for y in range(extent.bottom, extent.top, step):
            tile = db.Box(x, y, min(x + step, extent.right), min(y + step, extent.top))
            if not (outline & db.Region(tile)).is_empty():
                jobs.append((tile.left, tile.bottom, tile.right, tile.top))

    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        tiles = pool.map(tile_fill, jobs, chunksize=1)

    # FILL
    counts = {}
    for layer in [ACTIV] + list(METALS.values()):
        index = layout.layer(layer, FILL_DATATYPE)
        shapes = cell.shapes(index)
        for result in tiles:
            for box in result[layer]:
                shapes.insert(box)
        counts[layer] = shapes.size()

    area = outline.area() * dbu * dbu
    for name, layer in [("Activ", ACTIV)] + list(METALS.items()):
        filled = db.Region(cell.shapes(layout.layer(layer, FILL_DATATYPE))).area() * dbu * dbu
        print(f"{name:7s} {counts[layer]:9d} squares {filled:12.0f} um2 ({100.0 * filled / area:5.2f}% of the outline)")
    close = fill_spacing(layout, cell)
    if close:
        sys.exit(f"FILL FAIL: {close} pairs of fill boxes nearer than {RULE_SPACE_UM} um")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"{args.output}: boundary and fill over {len(jobs)} tiles, outline {area:.0f} um2, {macro_count} macros kept clear")


if __name__ == "__main__":
    main()
