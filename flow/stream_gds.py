# ==========================================================================
# stream_gds.py  GDS of the final layout with the kit's cells
# ==========================================================================

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["INPUT_DEF"]
gds_file = os.environ["OUTPUT_GDS"]
design = os.environ.get("DESIGN", "pfu")

lef_dir = os.path.join(platform, "lef")
lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeregfile_64x64.lef",
    )
]
gds_dir = os.path.join(platform, "gds")
cell_gds_files = [
    os.path.join(gds_dir, name)
    for name in (
        "asap7sc7p5t_28_R_220121a.gds",
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds",
    )
]

# The kit's macros are abstracts without a layout, so their cells stay
# empty in the stream. Any other empty cell is a missing layout.
empty_allowed = re.compile(r"^fake(ram|regfile)_")

# --------------------------------------------------------------------------
# DEF with the kit's layer map
# --------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, and a
# LEF that is not found loses the vias with only a warning. The full paths
# are given here in their place.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
for path in lef_files:
    if not os.path.exists(path):
        sys.exit("stream_gds: missing %s" % path)

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# The LEF abstracts give way to the kit's layouts, the DEF's vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# --------------------------------------------------------------------------
# Checks and output
# --------------------------------------------------------------------------

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != design:
        if empty_allowed.match(cell.name):
            print("stream_gds: %s has no layout (abstract macro)" % cell.name)
        else:
            print("stream_gds: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("stream_gds: ERROR orphan cell %s" % cell.name)
        errors += 1

stream.write(gds_file)
print("stream_gds: %d cells written to %s, %d errors" % (stream.cells(), gds_file, errors))
sys.exit(1 if errors else 0)
