import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pya

design = os.environ.get("DESIGN", "osmanthus_mhp")
platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
tile = float(os.environ.get("GDS_TILE", "25"))
threads = int(os.environ.get("THREADS", "4"))


def fail(message):
    print(f"GDS COMPARE FAIL {message}")
    sys.exit(1)


def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.search(r"(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        fail(f"{path} names no layer")
    return names


def read_layout(variable):
    path = os.environ.get(variable)
    if not path:
        fail(f"{variable} is not set")
    if not os.path.isfile(path):
        fail(f"{variable} {path} not found")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(design)
    if top is None:
        fail(f"{path} has no cell {design}")
    return path, layout, top


# flat shape counts from cell placements
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        counts[(info.layer, info.datatype)] = sum(
            count * layout.cell(index).shapes(info_index).size() for index, count in placements.items())
    return counts


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile_box, area, dbu, clip):
        self.area += area


output = os.environ.get("OUT_REPORT")
if not output:
    fail("OUT_REPORT is not set")
if os.path.exists(output):
    os.remove(output)
start = time.time()
names = layer_names(platform / "KLayout" / "asap7.lyp")
old_path, old, old_top = read_layout("OLD_GDS")
new_path, new, new_top = read_layout("NEW_GDS")
if abs(old.dbu - new.dbu) > 1e-12:
    fail(f"database units differ, {old.dbu} um in {old_path} and {new.dbu} um in {new_path}")
old_counts = flat_counts(old, old_top)
new_counts = flat_counts(new, new_top)
keys = sorted(set(old_counts) | set(new_counts))
if not keys:
    fail("no layers in either file")

# xor of the merged layers, tile by tile
# The area of each tile is taken inside the tile box alone, because the processor hands every tile the
# whole of each shape that touches it and a shape across a tile edge would otherwise count twice.
processor = pya.TilingProcessor()
processor.dbu = old.dbu
processor.tile_size(tile, tile)
processor.threads = threads
sums = {}
for number, (layer, datatype) in enumerate(keys):
    info = pya.LayerInfo(layer, datatype)
    processor.input(f"a{number}", old, old_top.cell_index(), old.layer(info))
    processor.input(f"b{number}", new, new_top.cell_index(), new.layer(info))
    sums[(layer, datatype)] = AreaSum()
    processor.output(f"o{number}", sums[(layer, datatype)])
    processor.queue(f"_output(o{number}, (a{number} ^ b{number}).area(_tile.bbox))")
processor.execute("GDS layer XOR")

rows = []
changed = []
for key in keys:
    area = sums[key].area * old.dbu * old.dbu
    name = names.get(key, "")
    is_changed = area > 0 or old_counts.get(key, 0) != new_counts.get(key, 0)
    if is_changed:
        changed.append(name or f"{key[0]}/{key[1]}")
    rows.append((f"{key[0]}/{key[1]}", name or "-", str(old_counts.get(key, 0)), str(new_counts.get(key, 0)),
                 f"{area:.4f}", "yes" if is_changed else "no"))

header = ("layer", "name", "shapes old", "shapes new", "XOR um2", "changed")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
lines = [f"old {old_path}", f"new {new_path}", f"top cell {design}, tiles of {tile:g} um, {threads} threads", ""]
for row in [header] + rows:
    lines.append("  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                           for column, (text, width) in enumerate(zip(row, widths))).rstrip())
lines += ["", f"compared {len(keys)} layers in {time.time() - start:.1f} s",
          f"GDS LAYERS CHANGED: {' '.join(changed) if changed else 'none'}",
          f"GDS LAYERS UNCHANGED: {len(keys) - len(changed)}"]
try:
    Path(output).write_text("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {output}: {error}")
print("\n".join(lines))
