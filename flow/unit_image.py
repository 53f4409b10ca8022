"""Draws the placed cells of a layout by unit, with each SRAM outlined and named.

    python3 flow/unit_image.py SHAPES PNG

SHAPES is what scripts/unit_shapes.tcl writes. Supply straps and wires are
left out, so the picture shows where each unit's cells sit.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path = sys.argv[1:3]
WIDTH = 1000

# Unit, colour, name in the legend
UNITS = [
    ("u_input_port", 0x1F77B4, "input port"),
    ("u_row_filter", 0xFF7F0E, "row filter"),
    ("u_line_store", 0x2CA02C, "line store"),
    ("u_column_filter", 0xD62728, "column filter"),
    ("u_zone_map", 0x9467BD, "zone map"),
    ("u_fovea_delay", 0x8C564B, "fovea delay"),
    ("u_block_compressor", 0xE377C2, "block compressor"),
    ("u_rate_controller", 0x17BECF, "rate controller"),
    ("u_bit_packer", 0xBCBD22, "bit packer"),
    ("u_line_packer", 0x393B79, "line packer"),
    ("u_reg_file", 0x637939, "register file"),
    ("u_reg_port", 0xAD494A, "register port"),
    ("clock", 0x000000, "clock tree"),
    ("other", 0xB0B0B0, "other"),
]
SRAM_LABELS = [
    (r"u_line_store\.g_store\[(\d+)\]\.g_half\[(\d+)\]", "LS{0}.{1}"),
    (r"u_line_packer\.g_sram\[(\d+)\]", "PB{0}"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_of = {}
for number, (unit, _, _) in enumerate(UNITS):
    layer_of[unit] = layout.layer(number + 1, 0)
sram_layer = layout.layer(100, 0)
label_layer = layout.layer(101, 0)
outline_layer = layout.layer(102, 0)

counts = {}
srams = 0
with open(shapes_path) as source:
    for line in source:
        kind, *rest = line.split()
        x0, y0, x1, y1 = map(float, rest[:4])
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(outline_layer).insert(box)
            die = box
        elif kind == "sram":
            srams += 1
            top.shapes(sram_layer).insert(box)
            name = rest[4]
            label = name
            for pattern, text in SRAM_LABELS:
                match = re.match(pattern, name)
                if match:
                    label = text.format(*match.groups())
            text = db.DText(label, db.DTrans(box.center()))
            text.halign = 1
            text.valign = 1
            top.shapes(label_layer).insert(text)
        else:
            if kind not in layer_of:
                sys.exit(f"unit_image: unknown unit {kind}")
            counts[kind] = counts.get(kind, 0) + 1
            top.shapes(layer_of[kind]).insert(box)
if not srams or not counts:
    sys.exit("unit_image: no SRAM or no cell in the shapes file")

# Legend under the die, in three rows; LS and PB name the line-store and
# pack-buffer SRAMs
LEGEND_ROW = 9.0
LEGEND_ROWS = 3
columns = (len(UNITS) + LEGEND_ROWS - 1) // LEGEND_ROWS
column_width = die.width() / columns
for number, (unit, _, name) in enumerate(UNITS):
    x = die.left + (number % columns) * column_width
    y = die.bottom - 6.0 - (number // columns) * LEGEND_ROW
    top.shapes(layer_of[unit]).insert(db.DBox(x, y, x + 4.0, y + 4.0))
    text = db.DText(name, db.DTrans(db.DVector(x + 5.5, y + 2.0)))
    text.valign = 1
    top.shapes(label_layer).insert(text)
legend = db.DBox(die.left, die.bottom - 6.0 - (LEGEND_ROWS - 1) * LEGEND_ROW - 1.0, die.right, die.top)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "4")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer, colour, fill=True, width=1):
    info = layout.get_info(layer)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


add_layer(outline_layer, 0x000000, fill=False)
for unit, colour, _ in UNITS:
    add_layer(layer_of[unit], colour)
add_layer(sram_layer, 0x000000, fill=False, width=2)
add_layer(label_layer, 0x000000)
view.select_cell(top.cell_index(), index)
view.zoom_box(legend.enlarged(2.0, 2.0))
height = int(WIDTH * (legend.height() + 4.0) / (legend.width() + 4.0))
view.save_image(png_path, WIDTH, height)
for unit, colour, name in UNITS:
    print(f"unit_image: {name} #{colour:06X} {counts.get(unit, 0)} cells")
print(f"{png_path}: {WIDTH} x {height}, {srams} SRAMs")
