import os
import re
import sys
from pathlib import Path

import pya

platform = Path(os.environ["PLATFORM_DIR"])
gds_file = os.environ["IN_GDS"]
def_file = os.environ["IN_DEF"]
design = os.environ["DESIGN"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))


def fail(message):
    print(f"VIEW FAIL GDS: {message}")
    sys.exit(1)


# die and ports of the final layout
def_text = Path(def_file).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M).groups()
die = pya.DBox(*[int(value) / units for value in corners])
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S).group(1)
ports = set(re.findall(r"^\s*- (\S+) \+ NET", pins_section, re.M))

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not {design} alone")
top = layout.top_cell()

# layers of the platform's layer properties only
properties = (platform / "KLayout" / "asap7.lyp").read_text()
known = {source: source for source in re.findall(r"<source>(\d+/\d+)@1</source>", properties)}
known |= {source: " ".join(name.split()[3:]) for name, source in
          re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@1</source>", properties)}
unknown = sorted(str(layout.get_info(index)) for index in layout.layer_indexes()
                 if str(layout.get_info(index)) not in known and not top.bbox_per_layer(index).empty())
if unknown:
    fail(f"layers outside the platform's map: {' '.join(unknown)}")

empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_empty() and not allow_empty.fullmatch(layout.cell(index).name))
if empty:
    fail(f"{len(empty)} cells without layout, first {' '.join(empty[:5])}")

# every shape within the die; labels are no shapes and may stand on its edge
outside = {}
margin = 1000.0
strips = [pya.DBox(die.left - margin, die.bottom - margin, die.left, die.top + margin),
          pya.DBox(die.right, die.bottom - margin, die.right + margin, die.top + margin),
          pya.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.bottom),
          pya.DBox(die.left - margin, die.top, die.right + margin, die.top + margin)]
for index in layout.layer_indexes():
    name = known.get(str(layout.get_info(index)), str(layout.get_info(index)))
    for strip in strips:
        shapes = top.begin_shapes_rec_overlapping(index, strip)
        shapes.shape_flags = pya.Shapes.SAll & ~pya.Shapes.STexts
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            reach = max(die.left - box.left, die.bottom - box.bottom, box.right - die.right, box.top - die.top)
            owner = layout.cell(shapes.cell_index()).name
            source = "wires" if owner == design else "vias" if owner.startswith("VIA") else "cells"
            outside.setdefault(name, {})[source] = max(outside.get(name, {}).get(source, 0.0), reach)
            shapes.next()
if outside:
    fail(f"shapes reach past the die {die}: " + ", ".join(
        f"{name} " + " ".join(f"{source} {reach * 1000:.0f} nm" for source, reach in sorted(sources.items()))
        for name, sources in sorted(outside.items())))

# a label for every port and supply
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
missing = sorted((ports | {"VDD", "VSS"}) - labels)
if missing:
    fail(f"{len(missing)} ports without a label, first {' '.join(missing[:5])}")

print(f"VIEW PASS GDS: {design}, {len(list(top.each_child_cell()))} cells, {len(ports)} port labels, inside {die}")
