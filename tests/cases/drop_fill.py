import sys

import klayout.db as db

# Copies a filled GDS without its Metal2 fill, so that Metal2 falls under its window minimum.
source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
index = layout.find_layer(10, 22)
if index is None:
    sys.exit("no Metal2 fill found")
layout.clear_layer(index)
layout.write(target)
