# ==========================================================================
# layout_picture.py  PNG of die, macros, cells and power mesh
# ==========================================================================

import os
import re

import pya

lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeregfile_64x64.lef",
    )
]
def_file = os.environ["INPUT_DEF"]
png_file = os.environ["OUTPUT_PNG"]
image_width = int(os.environ.get("IMAGE_WIDTH", "1200"))

# --------------------------------------------------------------------------
# Master sizes and classes
# --------------------------------------------------------------------------

masters = {}
for path in lef_files:
    with open(path) as lef:
        text = lef.read()
    for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
        kind = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?", macro.group(2))
        if size:
            masters[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.groups() if kind else ())

# --------------------------------------------------------------------------
# DEF reading
# --------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_pins = True
config.produce_lef_pins = False
config.produce_labels = False
config.produce_obstructions = False
config.produce_blockages = False
config.instance_property_name = "name"
config.pin_property_name = "name"

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
dbu = design.dbu

# The placement rows span the core, and the DEF carries no core box
rows = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            break
        row = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
        if row:
            rows.append([int(value) for value in row.groups()])
row_ys = sorted({row[1] for row in rows})
row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
core = pya.Box()
for x, y, count_x, count_y, step_x, step_y in rows:
    core += pya.Box(x, y, x + max(count_x * step_x, 1), y + max(count_y - 1, 0) * step_y + row_height)

# --------------------------------------------------------------------------
# Picture layers
# --------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("pfu")
view = pya.LayoutView()

# With threefold oversampling at unit resolution, a stipple of period three
# blends evenly, so the mesh shows a third of its colour over the cells
solid = 0
hollow = 1
translucent = view.add_stipple("translucent", [0b001, 0b010, 0b100], 3)

# Drawn bottom to top
styles = [
    # name            fill      frame     pattern      frame width
    ("core_area",     0x10161D, 0x10161D, solid,       0),
    ("taps",          0x34404C, 0x34404C, solid,       0),
    ("cells",         0x4F86B8, 0x4F86B8, solid,       0),
    ("spares",        0xFF4D4D, 0xFF4D4D, solid,       0),
    ("tables",        0xB8862B, 0xFFD37A, solid,       2),
    ("queues",        0x2F9E6E, 0x9AF0C8, solid,       2),
    ("macro_pins",    0xF4F4F4, 0xF4F4F4, solid,       0),
    ("mesh",          0xE0E0E0, 0xE0E0E0, translucent, 0),
    ("labels",        0x101010, 0x101010, solid,       0),
    ("sampler_ports", 0xFF9A3C, 0xFF9A3C, solid,       0),
    ("hub_ports",     0xC58CFF, 0xC58CFF, solid,       0),
    ("other_ports",   0xFFE14D, 0xFFE14D, solid,       0),
    ("core_edge",     0x7F93A8, 0x7F93A8, hollow,      1),
    ("die_edge",      0xE6E6E6, 0xE6E6E6, hollow,      2),
]
layers = {}
for number, (name, *_) in enumerate(styles, 1):
    layers[name] = picture.layer(pya.LayerInfo(number, 0, name))


def shapes(name):
    return canvas.shapes(layers[name])


# --------------------------------------------------------------------------
# Outlines
# --------------------------------------------------------------------------

design_layers = {design.get_info(index).name: index for index in design.layer_indexes()}
die = top.bbox_per_layer(design_layers["OUTLINE"])
shapes("die_edge").insert(die)
shapes("core_edge").insert(core)
shapes("core_area").insert(core)

# --------------------------------------------------------------------------
# Instances
# --------------------------------------------------------------------------

label_size = 2.8
label_drop = {"table_unit", "ring_writer", "ram", "macro"}
text_generator = pya.TextGenerator.default_generator()

for instance in top.each_inst():
    master = design.cell(instance.cell_index).name
    if master not in masters:
        continue
    width, height, kind = masters[master]
    box = instance.trans * pya.Box(0, 0, round(width / dbu), round(height / dbu))
    name = str(instance.property("name") or "")
    if kind[:1] == ("BLOCK",):
        shapes("queues" if "regfile" in master else "tables").insert(box)

        # Pins sit on the left edge of an unflipped macro
        pin_edge = instance.trans * pya.Box(0, 0, round(0.8 / dbu), round(height / dbu))
        shapes("macro_pins").insert(pin_edge)

        words = [word for word in re.split(r"[./]", re.sub(r"[\\\[\]]", "", name)) if word not in label_drop]
        text = " ".join(words).replace("_", " ")
        glyphs = text_generator.text(text, dbu, label_size / text_generator.dheight())
        glyphs.transform(pya.Trans(pya.Trans.R90))
        glyphs.move(box.center() - glyphs.bbox().center())
        shapes("labels").insert(glyphs)
    elif kind[1:2] == ("WELLTAP",):
        shapes("taps").insert(box)
    elif name.startswith("spare_"):
        shapes("spares").insert(box)
    else:
        shapes("cells").insert(box)

# --------------------------------------------------------------------------
# Power straps and ports
# --------------------------------------------------------------------------

for metal in ("M8", "M9"):
    for shape in top.each_shape(design_layers[metal]):
        shapes("mesh").insert(shape.bbox())

# Port shapes are far below a pixel, so each gets a fixed mark on the edge
for shape in top.each_shape(design_layers["M4.PIN"]):
    port = str(shape.property("name") or "")
    group = "sampler_ports" if port.startswith("smp") else "hub_ports" if port.startswith("hub") else "other_ports"
    center = shape.bbox().center()
    shapes(group).insert(pya.Box(center, center).enlarged(round(1.2 / dbu)) & die)

# --------------------------------------------------------------------------
# Rendering
# --------------------------------------------------------------------------

view.set_config("background-color", "#06090d")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(picture, False)
for number, (name, fill, frame, pattern, frame_width) in enumerate(styles, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = round(3.0 / dbu)
window = pya.Box(die).enlarged(margin).to_dtype(dbu)
image_height = round(image_width * window.height() / window.width())
view.save_image_with_options(png_file, image_width, image_height, 3, 3, 1, window, False)
