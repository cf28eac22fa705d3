#!/usr/bin/env python3
"""A copy of the 1.3 GDS with one Metal5 box more in the top cell, for the mask-change list's plan check."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal5 = layout.layer(67, 0)
top.shapes(metal5).insert(db.DBox(2700.0, 1550.0, 2702.0, 1550.4))
layout.write(target)
