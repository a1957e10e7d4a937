#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_gds.py   Hand-off GDS against the abstract's outline
# ----------------------------------------------------------------------

import sys

import klayout.db as db

gds_file, top, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    sys.exit("gds: cannot read %s: %s" % (gds_file, error))

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    sys.exit("gds: top cells %s, not %s alone" % (", ".join(top_cells) or "none", top))

cell = layout.cell(top)
box = cell.dbbox()
instances = sum(1 for _ in cell.each_inst())
print("gds: %s, %.3f x %.3f um from (%.3f, %.3f), %d instances"
      % (top, box.width(), box.height(), box.left, box.bottom, instances))

# The streamed layout must fill the abstract's outline exactly.
tolerance = 0.001
if abs(box.left) > tolerance or abs(box.bottom) > tolerance \
        or abs(box.width() - width) > tolerance or abs(box.height() - height) > tolerance:
    sys.exit("gds: outline differs from the abstract's %.3f x %.3f um" % (width, height))
if instances == 0:
    sys.exit("gds: %s holds no instances" % top)
