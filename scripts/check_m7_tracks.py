# Reserved M7 tracks in the final GDS; exits 1 on any FAIL
import sys

import klayout.db as db

M7 = (70, 0)
OFFSET = 0.016
PITCH = 0.192
WIDTH = 0.032
SPACING = 0.032

gds_path, top = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_path)
cell = layout.cell(top)
if cell is None:
    print(f"FAIL m7_gds: no cell {top} in {gds_path}")
    sys.exit(1)
dbu = layout.dbu
box = cell.bbox()
layer = layout.find_layer(*M7)
if layer is None:
    print(f"FAIL m7_gds: no M7 layer {M7[0]}/{M7[1]} in {gds_path}")
    sys.exit(1)

# Everything on M7, cells and vias flattened
metal = db.Region(cell.begin_shapes_rec(layer)).merged()

# Each reserved track with its spacing on both sides. A wire on the next
# track only touches the keep-out, so the edges are pulled in by one unit.
keep_out = db.Region()
half = round((WIDTH / 2 + SPACING) / dbu) - 1
tracks = 0
x = OFFSET
while x < box.right * dbu:
    centre = round(x / dbu)
    keep_out.insert(db.Box(centre - half, box.bottom, centre + half, box.top))
    tracks += 1
    x += PITCH

hits = metal & keep_out
places = [f"({shape.bbox().center().x * dbu:.3f}, {shape.bbox().center().y * dbu:.3f})" for shape in list(hits.each())[:5]]
ok = tracks > 0 and hits.is_empty()
print(f"{'PASS' if ok else 'FAIL'} m7_gds: {tracks} reserved tracks, {metal.count()} M7 shapes, "
      f"{hits.count()} within spacing of a reserved track{' at ' + ' '.join(places) if places else ''}")
sys.exit(0 if ok else 1)
