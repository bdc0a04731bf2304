import os
import re
import sys
from pathlib import Path

import pya

platform = Path(os.environ["PLATFORM_DIR"])
def_file = os.environ["IN_DEF"]
gds_file = os.environ["OUT_GDS"]
design = os.environ["DESIGN"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
flavors = ["L", "SL"]
rams = ["fakeram_256x128", "fakeregfile_128x64"]

# The platform's technology file gives the layer map and reader options. Its LEF paths count from
# the folder of the DEF, so they are given in full here.
technology = pya.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors]
lefs += [platform / "lef" / f"{ram}.lef" for ram in rams]
options.lefdef_config.lef_files = [str(path) for path in lefs]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# cells take their drawn layout from the library GDS, vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavor in flavors:
    layout.read(str(platform / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds"))

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

# only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(gds_file)
print(f"gds: {gds_file} with {result.cells()} cells")
