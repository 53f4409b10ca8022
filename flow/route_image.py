"""Draws the routed layout from the final GDS: cell outlines and wires on M3 to M7."""

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, top, png_path = sys.argv[1:4]
WIDTH = 800

# GDS layer, colour; lower metals first, so the upper ones are drawn over them
LAYERS = [
    ((100, 0), 0xC8C8C8),  # cell boundaries
    ((30, 0), 0x6AA84F),   # M3
    ((40, 0), 0xE69138),   # M4
    ((50, 0), 0x9900FF),   # M5
    ((60, 0), 0xCC0000),   # M6
    ((70, 0), 0x00A0A0),   # M7
]

view = lay.LayoutView()
index = view.load_layout(gds_path, 0)
view.max_hier()
view.clear_layers()
layout = view.cellview(index).layout()
for (layer, datatype), colour in LAYERS:
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.select_cell(layout.cell(top).cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
box = layout.cell(top).dbbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(png_path, WIDTH, height)
print(f"{png_path}: {WIDTH} x {height}")
