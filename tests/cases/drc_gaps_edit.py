# ============================================================================
# drc_gaps_edit.py
# A routed layout with one gap under the design rule manual's M1 to M3 rules
# ============================================================================

# python3 tests/cases/drc_gaps_edit.py GDS TOP CASE OUT.gds
#
# Adds two shapes 2 um below the layout, one in its top cell and one in a new
# cell placed in it, as the top's wires and a partition's metal stand:
#   corner     M3 wire end and M3 wire start 18 nm apart across, 8 nm along
#              (19.7 nm corner to corner; M3.S.6 wants 20)
#   tip_side   M3 wire beside a supply via's M3, 90 by 28 nm, 21 nm from its
#              28 nm side (M3.S.2 wants 25)
#   tip_tip    two M2 wire ends, 18 nm wide, 20 nm apart (M2.S.4 wants 31)
import sys

import klayout.db as db

gds, top_name, case, out = sys.argv[1:5]
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
child = layout.create_cell("drc_gaps_case")
box = top.dbbox()
x0, y0 = box.left + 2.0, box.bottom - 2.0
m2 = layout.layer(20, 0)
m3 = layout.layer(30, 0)
if case == "corner":
    top.shapes(m3).insert(db.DBox(x0, y0 - 1.0, x0 + 0.018, y0))
    child.shapes(m3).insert(db.DBox(0.036, 0.008, 0.054, 1.0))
elif case == "tip_side":
    top.shapes(m3).insert(db.DBox(x0 - 0.039, y0 - 1.0, x0 - 0.021, y0 + 1.0))
    child.shapes(m3).insert(db.DBox(0.0, 0.0, 0.090, 0.028))
elif case == "tip_tip":
    top.shapes(m2).insert(db.DBox(x0 - 1.0, y0, x0, y0 + 0.018))
    child.shapes(m2).insert(db.DBox(0.020, 0.0, 1.0, 0.018))
else:
    raise SystemExit("drc_gaps_edit: no case " + case)
top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(x0, y0))))
layout.write(out)
