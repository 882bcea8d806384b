# ------------------------------------------------------------------
# stream.py    GDS of the final layout with cells and SRAMs
# ------------------------------------------------------------------

import os
import re
import sys

import klayout.db as kdb

build = os.environ["BUILD_DIR"]
design = os.environ["DESIGN"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

def_path = os.path.join(build, "6_final.def")
gds_path = os.path.join(build, "6_final.gds")

# ------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------

# The .lyt names its LEF files relative to the DEF's folder, and a LEF
# that is not found costs the vias with only a warning. Every path is
# therefore given here in full.
technology = kdb.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["SRAM_LEFS"].split()]
lefdef.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {def_path} holds no cell {design}")

# ------------------------------------------------------------------
# Cell and SRAM layouts
# ------------------------------------------------------------------

# The LEF abstracts are emptied and filled from the kit's GDS, except
# the vias and fill that the DEF itself produced.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in os.environ["GDS_FILES"].split():
    layout.read(path)

final = kdb.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# The SRAM views carry some empty placeholder cells by design.
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and cell.name != design and not allowed.fullmatch(cell.name)]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, first {empty[0]}")

final.write(gds_path)
print(f"stream: {gds_path}, {final.cells()} cells")
