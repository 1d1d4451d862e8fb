#!/usr/bin/env python3
import sys

import klayout.db as db

# Three pairs of TopMetal2 lines on one die, in um: (x, y, width, length) of
# each line. Only the first pair breaks TM2.bR.
PAIRS = [
    # 10 um wide lines 4 um apart with 60 um side by side
    ((0, 0, 60, 10), (0, 14, 60, 10)),
    # the same gap over only 40 um
    ((0, 100, 40, 10), (0, 114, 40, 10)),
    # 4 um wide lines 3 um apart over 100 um: neither is wide
    ((0, 200, 100, 4), (0, 207, 100, 4)),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
layer = layout.layer(134, 0)
for pair in PAIRS:
    for x, y, length, width in pair:
        top.shapes(layer).insert(db.DBox(x, y, x + length, y + width))
layout.write(sys.argv[1])
