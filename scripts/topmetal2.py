import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

gds = sys.argv[1]
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# TopMetal2's GDS layer numbers from the kit's layer properties, every datatype counted
numbers = set()
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    if name.startswith("TopMetal2."):
        numbers.add(int(entry.findtext("source").split("/")[0]))
if not numbers:
    sys.exit(f"no TopMetal2 layer in {properties}")
if not os.path.isfile(gds):
    sys.exit(f"{gds} is missing")

layout = db.Layout()
layout.read(gds)
if not layout.top_cells():
    sys.exit(f"{gds} holds no cell")
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    for top in layout.top_cells():
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if shapes < 5:
                box = iterator.shape().bbox().transformed(iterator.trans())
                print(f"TopMetal2 shape on {info.layer}/{info.datatype} in {layout.cell(iterator.cell_index()).name} at {box.to_dtype(layout.dbu)}")
            shapes += 1
            iterator.next()

cells = ", ".join(cell.name for cell in layout.top_cells())
print(f"TopMetal2 shapes: {shapes} in {cells} (layer {', '.join(map(str, sorted(numbers)))})")
sys.exit(1 if shapes else 0)
