#!/usr/bin/env python3
# usage: handoff_gds_faults.py GDS FAULT_GDS
# renames the top cell, draws a Metal2 box 10 um east of the die and removes every Metal3 shape
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.name = top.name + "_renamed"

box = top.dbbox()
top.shapes(layout.layer(10, 0)).insert(db.DBox(box.right + 10, box.bottom, box.right + 12, box.bottom + 2))
layout.clear_layer(layout.layer(30, 0))

layout.write(target)
print(f"{target}: top cell {top.name}, a box outside the die, Metal3 removed")
