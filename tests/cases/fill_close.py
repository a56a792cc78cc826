import sys

import klayout.db as db

# Copies a filled GDS with one more Metal2 fill box set diagonally 0.3 um off the corner of the first one, which
# brings it near that box and its neighbours.
source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
cell = layout.top_cells()[0]
index = layout.find_layer(10, 22)
if index is None or cell.shapes(index).is_empty():
    sys.exit("no Metal2 fill found")
first = next(iter(cell.shapes(index).each())).bbox()
step = int(round(0.3 / 2 ** 0.5 / layout.dbu))
corner = db.Point(first.right + step, first.top + step)
cell.shapes(index).insert(db.Box(corner, corner + db.Vector(first.width(), first.height())))
layout.write(target)
