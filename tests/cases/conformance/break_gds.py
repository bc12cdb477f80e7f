# ============================================================================
# break_gds.py : stream copy with one shape past the outline
# ============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# An M1 box of 0.1 x 0.05 um that reaches 20 nm below the south edge.
metal1 = layout.layer(19, 0)
box = top.dbbox()
x = round(box.center().x, 3)
top.shapes(metal1).insert(db.DBox(x, box.bottom - 0.02, x + 0.1, box.bottom + 0.03))
layout.write(target)
