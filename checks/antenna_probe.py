# A layout that breaks the antenna rule on purpose, so that
# checks/antenna_strict.py is seen to fail: one inverter from the kit's cell
# layouts with a 20 x 20 um Metal1 plate on its input and nothing else on
# that net. The plate is 400 um2 against the input's 0.2418 um2 of gate
# (its LEF's ANTENNAGATEAREA), a ratio of about 1,650 where the rule allows
# 200. Run as: klayout -zz -r checks/antenna_probe.py -rd cells=GDS -rd out=GDS

import klayout.db as db

METAL1 = (8, 0)

source = db.Layout()
source.read(cells)
if not source.has_cell("sg13g2_inv_1"):
    raise SystemExit(f"{cells} has no sg13g2_inv_1")

layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell("antenna_probe")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(source.cell("sg13g2_inv_1"))
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))

# input A is the Metal1 rectangle (0.31, 1.52) to (0.625, 1.85); a strip
# leaves it westward, clear of the supply rails, to the plate
metal1 = layout.layer(*METAL1)
top.shapes(metal1).insert(db.DBox(-3.0, 1.52, 0.5, 1.85))
top.shapes(metal1).insert(db.DBox(-23.0, -8.0, -3.0, 12.0))
layout.write(out)
print(f"antenna probe written to {out}")
