# ==========================================================================
# mutate.py  One gate shape added in the top cell
# ==========================================================================

# A gate stripe (7/0) of 0.018 by 0.2 um goes in below the first row,
# where no cell has a gate.

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

gate = db.DBox(0.3, 0.3, 0.318, 0.5)
top.shapes(layout.layer(7, 0)).insert(gate)
print("mutate: 7/0 box %s added to %s" % (gate, top.name))

layout.write(target)
