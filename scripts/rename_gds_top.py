#!/usr/bin/env python3
"""Copy of a GDS with its top cell renamed."""
import sys

import klayout.db as db

source, target, old_name, new_name = sys.argv[1:5]
layout = db.Layout()
layout.read(source)

top_names = [cell.name for cell in layout.top_cells()]
if top_names != [old_name]:
    sys.exit(f"rename_gds_top: {source} has top cells {top_names}, expected {old_name} alone")
if layout.has_cell(new_name):
    sys.exit(f"rename_gds_top: {source} already holds a cell {new_name}")
layout.top_cell().name = new_name

# Timestamps are left out, so that the same database always gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
