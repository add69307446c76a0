import os
import sys

import klayout.db as db

layouts = []
for path in sys.argv[1:3]:
    if not os.path.isfile(path):
        print(f"GDS COMPARE FAIL: {path} is missing")
        sys.exit(1)
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
    print(f"{path}: top cell {layout.top_cell().name}, {layout.cells()} cells")

# Cells, layers, shapes and instances, with the file header left out, so that
# two streams of the same database compare equal whatever their dates.
if db.LayoutDiff().compare(layouts[0], layouts[1], 0):
    print("GDS COMPARE PASS: the layouts are equal")
else:
    print("GDS COMPARE FAIL: the layouts differ")
    sys.exit(1)
