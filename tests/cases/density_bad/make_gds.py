# Metal1 at 90% and Metal2 at 10% of the area, with nothing on the other density layers
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sukkur_bde")

# The deck drops every 800 um window that reaches past the layout, so a layout smaller than one
# window gets only the global rules. This one holds three windows.
width = 1600.0
height = 800.0

# Outline on the boundary purpose, as in the block's own GDS
top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, width, height))

# Metal1 lines 0.9 um wide at 1 um pitch
# Lines rather than one plate, so that the slit rule for plates over 35 um stays out of the result.
metal1 = top.shapes(layout.layer(8, 0))
for line in range(int(width)):
    metal1.insert(db.DBox(line, 0, line + 0.9, height))

# Metal2 lines 1 um wide at 10 um pitch
metal2 = top.shapes(layout.layer(10, 0))
for line in range(int(height / 10)):
    metal2.insert(db.DBox(0, 10 * line, width, 10 * line + 1))

layout.write(sys.argv[1])
