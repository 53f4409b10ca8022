# expect: FAIL m7_gds
# A signal wire 10 um long laid on the reserved M7 track at 96.016 um
import sys

import klayout.db as db

source, target, top = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
layer = layout.layer(70, 0)
unit = layout.dbu
cell.shapes(layer).insert(db.Box(round(96.0 / unit), round(40.0 / unit), round(96.032 / unit), round(50.0 / unit)))
layout.write(target)
