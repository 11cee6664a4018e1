# ==========================================================================
# mutate.py  Top cell renamed
# ==========================================================================

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.name = top.name + "_a1"
print("mutate: top cell renamed to %s" % top.name)

layout.write(target)
