# A layout that breaks Ant.b on Metal1, to see the strict antenna check fail (make antenna-strict-bad).
# One gate of 0.5 um2 (GatPoly over Activ), a contact on its poly outside the active area and a Metal1
# wire of 200 um2 on that contact, with no diffusion on the net: a Metal1 ratio of 400 against 200.
# Run with klayout -b -r scripts/antenna_bad_layout.py -rd out_file=FILE.
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
um = 1000
top.shapes(activ).insert(db.Box(0, 0, 2 * um, int(0.5 * um)))
top.shapes(gatpoly).insert(db.Box(int(0.5 * um), -1 * um, int(1.5 * um), 2 * um))
top.shapes(cont).insert(db.Box(int(0.92 * um), int(1.42 * um), int(1.08 * um), int(1.58 * um)))
top.shapes(metal1).insert(db.Box(int(0.75 * um), int(1.25 * um), int(1.25 * um), int(401.25 * um)))
layout.write(out_file)
