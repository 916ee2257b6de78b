#!/usr/bin/env python3
"""Writes a small layout for the memory pin width check into the folder given.

A top cell holds one empty fakeram_256x64 and four M4 shapes 96 nm tall: one inside the
memory's first VSS pin and one flush with the east end of its second, which the check
passes, one beside the memory and one that overhangs the east end of the third VSS pin by
0.128 um, whose east edge the check must fail.
"""
import sys
from pathlib import Path

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("memory_pin_width")
memory = layout.create_cell("fakeram_256x64")
top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(db.DVector(10.0, 10.0))))
metal = layout.layer(40, 0)
top.shapes(metal).insert(db.DBox(10.1, 10.0, 10.5, 10.096))
top.shapes(metal).insert(db.DBox(2.0, 5.0, 2.4, 5.096))
top.shapes(metal).insert(db.DBox(26.372, 10.768, 26.672, 10.864))
top.shapes(metal).insert(db.DBox(26.5, 11.536, 26.8, 11.632))
folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
layout.write(str(folder / "memory_pin_width.gds"))
