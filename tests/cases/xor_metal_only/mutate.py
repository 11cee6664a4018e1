# ==========================================================================
# mutate.py  One M2 shape added in the top cell
# ==========================================================================

# A metal-only change, which the XOR must pass while it lists M2. The
# stripe lies below the first row, clear of every other M2 shape.

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

wire = db.DBox(0.3, 0.3, 2.3, 0.318)
top.shapes(layout.layer(20, 0)).insert(wire)
print("mutate: 20/0 box %s added to %s" % (wire, top.name))

layout.write(target)
