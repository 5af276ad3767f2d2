import os
import re
import sys

import pya

# out and platform come from the command line (klayout -rd)
views = [line.split(None, 1) for line in open(os.path.join(out, "6_final.views")).read().splitlines()]
lefs = [os.path.abspath(path) for kind, path in views if kind == "lef"]
streams = [path for kind, path in views if kind == "gds"]

# the platform's technology and layer map, with the LEF files given by absolute path, because the
# technology file's own paths count from the DEF's folder and a miss loses the vias with only a warning
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in streams:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top.name).copy_tree(layout.cell(top.name))

# the SRAM views hold a few empty bit-cell placeholders
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
orphans = [cell.name for cell in final.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
if empty or orphans:
    print(f"cells without layout: {empty}, cells outside {top.name}: {orphans}")
    sys.exit(1)

final.write(os.path.join(out, "6_final.gds"))
print(f"{top.name}: {sum(1 for _ in final.each_cell())} cells written to {os.path.join(out, '6_final.gds')}")
