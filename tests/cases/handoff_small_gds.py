"""A GDS whose top cell mru is a 100 x 100 um square without macros (tests/cases/handoff_gds_small.mk)."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("mru")
top.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, 100, 100))
layout.write(sys.argv[1])
