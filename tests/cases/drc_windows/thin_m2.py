#!/usr/bin/env python3
"""Deliberate bad input: a copy of a GDS with one M2 box 10 nm wide, under the deck's 18 nm minimum width.

Usage: thin_m2.py IN.gds OUT.gds X Y   (the box's lower left corner in um, 1 um long)
"""

import sys

import klayout.db as db

source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(20, 0)).insert(db.DBox(x, y, x + 1.0, y + 0.010).to_itype(layout.dbu))
layout.write(target)
