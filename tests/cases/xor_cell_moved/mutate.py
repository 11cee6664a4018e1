# ==========================================================================
# mutate.py  One standard cell instance moved five sites east
# ==========================================================================

# The lowest, then leftmost NAND2x1 of the top cell moves 0.27 um east, so
# it overlaps its neighbour. Every base layer of the cell changes.

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

nands = [inst for inst in top.each_inst() if inst.cell.name.startswith("NAND2x1_ASAP7_75t_")]
if not nands:
    sys.exit("mutate: no NAND2x1 instance in %s" % top.name)
inst = min(nands, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
before = inst.trans.disp
inst.transform(db.Trans(int(round(0.27 / layout.dbu)), 0))
print("mutate: %s moved from %s to %s" % (inst.cell.name, before.to_dtype(layout.dbu), inst.trans.disp.to_dtype(layout.dbu)))

layout.write(target)
