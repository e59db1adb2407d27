import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["eureka_demod"]:
    sys.exit(f"GDS: top cells {tops}, expected eureka_demod")
box = layout.top_cell().dbbox()
print(f"GDS: top cell eureka_demod, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
