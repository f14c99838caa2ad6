#!/usr/bin/env python3
# Writes the bad case of the own TopMetal2 spacing check (scripts/topmetal2_wide_space.drc):
# two 8 um TopMetal2 lines 3 um apart over 400 um, as the two sides of a core ring stood before
# the rings were drawn 5 um apart, beside three pairs that the rule lets stand: two 8 um lines
# 5 um apart, two 8 um lines 3 um apart over 40 um, and two 4 um lines 3 um apart.
# Usage: topmetal2_close_rings.py OUTPUT.gds   (top cell topmetal2_close_rings)

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_close_rings")
topmetal2 = layout.layer(134, 0)
for box in [
    (0, 0, 400, 8), (0, 11, 400, 19),          # 3 um apart over 400 um: the one miss
    (0, 100, 400, 108), (0, 113, 400, 121),    # 5 um apart
    (500, 0, 540, 8), (500, 11, 540, 19),      # 40 um of parallel run
    (600, 0, 800, 4), (600, 7, 800, 11),       # both lines 4 um wide
]:
    top.shapes(topmetal2).insert(db.DBox(*box))
layout.write(sys.argv[1])
