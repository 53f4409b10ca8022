"""Draws the part of a final layout that holds the functional ECOs' new cells.

    python3 flow/eco_image.py GDS TOP DEF PNG NEW_CELLS_FILE[:COLOUR] ...

Each NEW_CELLS_FILE lists instance names, one a line, as the ECO stage
writes them (build/flow/ecoN/ecoN_new_cells.txt); their places and sizes
come from the DEF of the same layout, and each set is drawn as filled boxes
in its colour (hex, default red) over the outlines of all cells.
The view is the box around all of them, with a margin.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, top, def_path, png_path = sys.argv[1:5]
cell_sets = []
for item in sys.argv[5:]:
    path, _, colour = item.partition(":")
    cell_sets.append((path, int(colour or "FF0000", 16)))
if not cell_sets:
    sys.exit("eco_image: no new-cell list given")
WIDTH = 800
MARGIN_UM = 6.0

# Places and masters of the DEF's components, and the masters' sizes from
# the LEF macros that the DEF names are not at hand, so sizes come from the
# GDS cells of the same name.
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = {}
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
    name, master, x, y, orient = match.groups()
    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

view = lay.LayoutView()
index = view.load_layout(gds_path, 0)
view.max_hier()
view.clear_layers()
layout = view.cellview(index).layout()
top_cell = layout.cell(top)


def master_size(master):
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"eco_image: no cell {master} in {gds_path}")
    box = cell.dbbox()
    return box.width(), box.height()


marker_layers = []
boxes = []
for number, (path, colour) in enumerate(cell_sets):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        sys.exit(f"eco_image: {path} lists no cell")
    layer = layout.layer(1000 + number, 0)
    marker_layers.append((1000 + number, colour))
    for name in names:
        if name not in components:
            sys.exit(f"eco_image: {name} of {path} is not in {def_path}")
        master, x, y, orient = components[name]
        width, height = master_size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        top_cell.shapes(layer).insert(box)
        boxes.append(box)

# Cell outlines only: at this scale the wires hide the cells
properties = lay.LayerProperties()
properties.source = "100/0@1"
properties.fill_color = 0xE0E0E0
properties.frame_color = 0xA0A0A0
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
for layer, colour in marker_layers:
    properties = lay.LayerProperties()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.select_cell(top_cell.cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
extent = db.DBox()
for box in boxes:
    extent += box
extent = extent.enlarged(MARGIN_UM, MARGIN_UM)
view.zoom_box(extent)
height = int(WIDTH * extent.height() / extent.width())
view.save_image(png_path, WIDTH, height)
print(f"{png_path}: {WIDTH} x {height}, {len(boxes)} new cells in "
      f"{extent.left:.1f} {extent.bottom:.1f} {extent.right:.1f} {extent.top:.1f} um")
