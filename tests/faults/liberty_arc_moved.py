#!/usr/bin/env python3
# ------------------------------------------------------------------
# liberty_arc_moved.py    deliberate test bug: one model arc moved
# ------------------------------------------------------------------

# Deliberate test bug for the fault runs of sign-off. The slow model's
# clock-to-output of tag_out_valid is made 150 ps late, which the model
# comparison must report against its 100 ps tolerance.

import re
import sys
from pathlib import Path

model = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tsync/views/tsync_slow.lib")
shift_ns = 0.150

text = model.read_text()
start = text.index('pin("tag_out_valid")')
end = text.index("pin(", start + 1)
block = text[start:end]


def moved(match):
    values = [float(value) + shift_ns for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


block, count = re.subn(r'((?:cell_rise|cell_fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))',
                       moved, block)
if count != 2:
    sys.exit(f"{model}: expected the rise and fall delay of tag_out_valid, found {count} tables")
model.write_text(text[:start] + block + text[end:])
print(f"{model}: tag_out_valid clock-to-output moved by {shift_ns * 1000:.0f} ps")
