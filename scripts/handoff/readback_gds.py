# Layout read back

import sys

import klayout.db as db

path = sys.argv[1]
print(f"readback: reading {path}", flush=True)
layout = db.Layout()
layout.read(path)

# List the top cells with their size
for cell in layout.top_cells():
    box = cell.dbbox()
    print(f"readback: gds top {cell.name} {box.width():.3f} {box.height():.3f} {layout.cells()}")
