import sys

import klayout.db as db

# A copy of a GDS with one 2 x 2 um square added on TopMetal2 (134/0) at the die's centre, in the top cell.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
centre = top.bbox().center()
half = round(1.0 / layout.dbu)
top.shapes(layout.layer(134, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{target}: {source} with a square on 134/0 at {centre.x * layout.dbu:.1f}, {centre.y * layout.dbu:.1f} um")
