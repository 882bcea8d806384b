#!/usr/bin/env python3
# ------------------------------------------------------------------
# seam_overlap.py    deliberate test bug: west pin stub off its twin
# ------------------------------------------------------------------

# A deliberate test bug for the fault runs of sign-off. The Metal3 stub
# of the west pin scan_in[3] (drawing, pin and label) is moved half its
# width north along the west edge of the final GDS, or of the copy named
# as second argument. In a row it overlaps its east twin scan_out[3] of
# the neighbour with a step at the seam, and the seam DRC must report
# the neck. Whole copies moved a grid step into each other would not do,
# because the twins only merge.

import os
import sys

import klayout.db as kdb

source = sys.argv[1] if len(sys.argv) > 1 else "build/tsync/6_final.gds"
target = sys.argv[2] if len(sys.argv) > 2 else source
pin_name = "scan_in[3]"
shift_um = 0.1
METAL3, DRAWING, PIN, LABEL = 30, 0, 2, 25

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
shift = kdb.Trans(0, round(shift_um / layout.dbu))

# Label of the pin
labels = [shape for shape in top.shapes(layout.find_layer(METAL3, LABEL)).each(kdb.Shapes.STexts)
          if shape.text_string == pin_name]
if len(labels) != 1:
    sys.exit(f"{source}: expected one label {pin_name}, found {len(labels)}")
point = labels[0].text_pos

# Stub shapes under the label on the west edge
moved = [labels[0]]
for datatype in (DRAWING, PIN):
    shapes = top.shapes(layout.find_layer(METAL3, datatype))
    stubs = [shape for shape in shapes.each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons)
             if shape.bbox().left == 0 and shape.bbox().contains(point)]
    if len(stubs) != 1:
        sys.exit(f"{source}: expected one stub of {pin_name} on {METAL3}/{datatype}, found {len(stubs)}")
    moved += stubs
for shape in moved:
    shape.transform(shift)

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
layout.write(target)
print(f"{target}: Metal3 stub of {pin_name} moved {shift_um} um north on the west edge")
