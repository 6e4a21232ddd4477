#!/usr/bin/env python3
"""TopMetal2 lines for the spacing checker's self-test: one pair breaks TM2.bR, two are legal."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_selftest")
tm2 = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(tm2).insert(db.DBox(x0, y0, x1, y1))


# 8 um wide, 4 um apart, 60 um side by side: breaks the rule
line(0, 0, 60, 8)
line(0, 12, 60, 20)

# 8 um wide, 4 um apart, but offset so that they run side by side for 40 um only
line(0, 200, 60, 208)
line(20, 212, 80, 220)

# 3 um wide, 4 um apart, 60 um side by side
line(0, 400, 60, 403)
line(0, 407, 60, 410)

layout.write(sys.argv[1])
