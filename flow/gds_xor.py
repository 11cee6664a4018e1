# ==========================================================================
# gds_xor.py  Layer by layer XOR of two GDS files
# ==========================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

METAL_NAMES = ["M%d" % number for number in range(1, 10)] + ["V%d" % number for number in range(0, 9)]


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# Layer map
# --------------------------------------------------------------------------

# The kit's layer properties name every layer as "19 / 0 M1 drawing", with
# the source "19/0@1". Every datatype of a metal or via layer number counts
# as metal.
def read_layer_map(path):
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise ReadError("cannot read layer map %s: %s" % (path, error))
    names = {}
    metal_numbers = {}
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        if not match:
            continue
        layer = (int(match.group(1)), int(match.group(2)))
        words = (properties.findtext("name") or "").split()
        if len(words) < 4 or words[1] != "/":
            continue
        names[layer] = " ".join(words[3:])
        if words[3] in METAL_NAMES:
            metal_numbers[words[3]] = layer[0]
    missing = [name for name in METAL_NAMES if name not in metal_numbers]
    if missing:
        raise ReadError("layer map %s names no %s" % (path, " ".join(missing)))
    return names, metal_numbers


# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise ReadError("cannot read %s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError("%s has %d top cells" % (path, len(tops)))
    return layout


def layer_set(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


# --------------------------------------------------------------------------
# Cell by cell screen
# --------------------------------------------------------------------------

# A layer whose shapes are the same in every cell, in a hierarchy whose
# cells and instances are the same, is the same flat. Only the layers that
# this screen finds changed are flattened. Any change of cells or
# instances sends every layer to the XOR.
def changed_layers(reference, revised):
    diff = db.LayoutDiff()
    state = {"layer": None, "hierarchy": False, "layers": set()}

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shapes_differ():
        state["layers"].add(state["layer"])

    def layer_only(info):
        state["layers"].add((info.layer, info.datatype))

    def hierarchy_differs(*args):
        state["hierarchy"] = True

    diff.on_begin_layer = begin_layer
    diff.on_begin_polygon_differences = shapes_differ
    diff.on_begin_box_differences = shapes_differ
    diff.on_begin_path_differences = shapes_differ
    diff.on_begin_edge_differences = shapes_differ
    diff.on_begin_text_differences = shapes_differ
    diff.on_layer_in_a_only = layer_only
    diff.on_layer_in_b_only = layer_only
    diff.on_begin_inst_differences = hierarchy_differs
    diff.on_cell_in_a_only = hierarchy_differs
    diff.on_cell_in_b_only = hierarchy_differs
    diff.on_cell_name_differs = hierarchy_differs
    diff.compare(reference, revised, db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)
    if state["hierarchy"]:
        return layer_set(reference) | layer_set(revised), True
    return state["layers"], False


# --------------------------------------------------------------------------
# XOR
# --------------------------------------------------------------------------

# Labels are compared by position. Each one becomes a box of two database
# units, so a label that moved, appeared or went away leaves 4 dbu2 of XOR.
# Changed strings at an unchanged place are not seen here.
def label_marks(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), "*", True, 1)


# All layers and labels go through one tiling run, so the threads share
# the tiles of every layer. Results are clipped at the tile edges, so their
# areas add up.
def xor_regions(reference, revised, layers, label_layers, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = reference.dbu
    top_a = reference.top_cell().cell_index()
    top_b = revised.top_cell().cell_index()
    script = []

    shapes = {}
    for number, layer in enumerate(sorted(layers)):
        processor.input("a%d" % number, reference, top_a, reference.layer(*layer))
        processor.input("b%d" % number, revised, top_b, revised.layer(*layer))
        shapes[layer] = db.Region()
        processor.output("x%d" % number, shapes[layer])
        script.append("_output(x%d, a%d ^ b%d)" % (number, number, number))

    # The processor does not own its input regions, so they are held here
    # until it has run.
    marks = []
    labels = {}
    for number, layer in enumerate(sorted(label_layers)):
        marks.append((label_marks(reference, layer), label_marks(revised, layer)))
        processor.input("la%d" % number, marks[-1][0])
        processor.input("lb%d" % number, marks[-1][1])
        labels[layer] = db.Region()
        processor.output("lx%d" % number, labels[layer])
        script.append("_output(lx%d, la%d ^ lb%d)" % (number, number, number))

    if script:
        processor.queue("; ".join(script))
        processor.execute("gds_xor")
    label_counts = {layer: int(round(region.area() / 4.0)) for layer, region in labels.items()}
    return shapes, label_counts


def has_labels(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return False
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return not shapes.at_end()


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def extent(region, dbu):
    if region.is_empty():
        return "-"
    box = region.bbox().to_dtype(dbu)
    return "(%.3f %.3f) (%.3f %.3f)" % (box.left, box.bottom, box.right, box.top)


def table_lines(rows):
    headings = ["layer", "name", "class", "compared", "xor (um2)", "labels", "extent (um)"]
    table = [headings] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(headings))]
    lines = []
    for row in table:
        cells = []
        for column, cell in enumerate(row):
            if column in (4, 5):
                cells.append(cell.rjust(widths[column]))
            else:
                cells.append(cell.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files")
    parser.add_argument("reference")
    parser.add_argument("revised")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--flat", action="store_true", help="XOR every layer, with no cell by cell screen")
    parser.add_argument("--report", help="copy of the table and verdict")
    options = parser.parse_args()

    started = time.time()
    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    def finish(verdict, status):
        say("gds_xor: %s (%.0f s)" % (verdict, time.time() - started))
        if options.report:
            os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
            with open(options.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status

    try:
        names, metal_numbers = read_layer_map(options.layer_map)
        say("gds_xor: metal and via layers of %s: %s" % (
            os.path.basename(options.layer_map),
            ", ".join("%s %d" % (name, metal_numbers[name]) for name in METAL_NAMES)))
        reference = read_layout(options.reference)
        revised = read_layout(options.revised)
    except ReadError as error:
        return finish("FAILED, %s" % error, 1)

    say("gds_xor: %s against %s" % (options.revised, options.reference))
    top_a = reference.top_cell().name
    top_b = revised.top_cell().name
    if top_a != top_b:
        return finish("FAILED, top cell %s against %s" % (top_b, top_a), 1)
    if abs(reference.dbu - revised.dbu) > 1e-12:
        return finish("FAILED, database unit %g um against %g um" % (revised.dbu, reference.dbu), 1)

    # ----------------------------------------------------------------------
    # Layers to flatten
    # ----------------------------------------------------------------------

    all_layers = layer_set(reference) | layer_set(revised)
    if options.flat:
        flattened = set(all_layers)
        say("gds_xor: every layer flattened (--flat)")
    else:
        flattened, hierarchy_changed = changed_layers(reference, revised)
        if hierarchy_changed:
            say("gds_xor: cells or instances differ, every layer flattened")
        else:
            say("gds_xor: same cells and instances, %d of %d layers changed in some cell" % (
                len(flattened), len(all_layers)))

    xor_started = time.time()
    label_layers = [layer for layer in flattened if has_labels(reference, layer) or has_labels(revised, layer)]
    regions, labels = xor_regions(reference, revised, flattened, label_layers, options.threads, options.tile)
    say("gds_xor: %d layers flattened, %d threads, %g um tiles, %.0f s" % (
        len(flattened), options.threads, options.tile, time.time() - xor_started))

    # ----------------------------------------------------------------------
    # Table and verdict
    # ----------------------------------------------------------------------

    rows = []
    metal_changes = []
    base_changes = []
    metal_layer_numbers = set(metal_numbers.values())
    for layer in sorted(all_layers):
        key = "%d/%d" % layer
        metal = layer[0] in metal_layer_numbers
        if layer in regions:
            area = regions[layer].area() * reference.dbu * reference.dbu
            moved = labels.get(layer, 0)
            where = extent(regions[layer], reference.dbu)
            rows.append([key, names.get(layer, ""), "metal" if metal else "base", "xor",
                         "%.6g" % area, str(moved) if layer in labels else "-", where])
            if area > 0 or moved > 0:
                (metal_changes if metal else base_changes).append(key)
        else:
            rows.append([key, names.get(layer, ""), "metal" if metal else "base", "same cells",
                         "0", "-", "-"])
    say("")
    for line in table_lines(rows):
        say(line)
    say("")

    if base_changes:
        return finish("FAILED, differences on base layers: %s" % " ".join(base_changes), 1)
    if metal_changes:
        return finish("PASSED, differences on metal and via layers only: %s" % " ".join(metal_changes), 0)
    return finish("PASSED, no difference", 0)


if __name__ == "__main__":
    sys.exit(main())
