#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_pin_moved.py    deliberate test bug: abstract pin off its twin
# ------------------------------------------------------------------

# A deliberate test bug for the fault runs of sign-off. The east pin
# tag_out_time[5] of the built abstract is moved half a pin pitch north,
# so it no longer meets its west twin when two copies abut.

import re
import sys
from pathlib import Path

abstract = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tsync/views/tsync.lef")
shift_um = 1.26

text = abstract.read_text()
start = text.index("  PIN tag_out_time[5]\n")
end = text.index("  END tag_out_time[5]\n", start)
block = text[start:end]


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return f"RECT  {x0:g} {y0 + shift_um:g} {x1:g} {y1 + shift_um:g} ;"


block, count = re.subn(r"RECT\s+([-0-9. ]+?)\s*;", moved, block)
if count != 1:
    sys.exit(f"{abstract}: expected one shape of tag_out_time[5], found {count}")
abstract.write_text(text[:start] + block + text[end:])
print(f"{abstract}: tag_out_time[5] moved {shift_um} um north")
