import os
import re
import sys
import tempfile
from pathlib import Path

import pya

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "scripts"))
from check_floorplan import Def, read_geometry, read_lefs  # noqa: E402

def_path = Path(os.environ["IN_DEF"])
geometry = read_geometry(Path(os.environ["GEOMETRY"]))
image_path = os.environ["IMAGE"]
width_pixels = int(os.environ.get("WIDTH", "960"))
platform = Path(os.environ["PLATFORM_DIR"])

lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "SL", "R")]
lefs += [platform / "lef" / f"{master}.lef" for master in ("fakeram_256x128", "fakeregfile_128x64")]
cells = read_lefs(lefs)
design = Def(def_path)

# lane colours run west to east through the spectrum, control cells grey, RAMs dark, spare clusters
# magenta and drawn taller than they are, so that a one-row cluster shows
LANE_COLOURS = [0xd73027, 0xf46d43, 0xfdae61, 0xe6c229, 0x66bd63, 0x1a9850, 0x3288bd, 0x5e4fa2]
CONTROL_COLOUR = 0xb0b0b0
RAM_COLOUR = 0x253046
PIN_COLOUR = 0x000000
EDGE_COLOUR = 0x404040
SPARE_COLOUR = 0xe7298a

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
lane_layers = [layout.layer(10 + lane, 0) for lane in range(8)]
control_layer = layout.layer(20, 0)
ram_layer = layout.layer(30, 0)
pin_layer = layout.layer(40, 0)
edge_layer = layout.layer(50, 0)
spare_layer = layout.layer(60, 0)


def box(x0, y0, x1, y1):
    return pya.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))


def lane_of(name):
    name = name.replace("\\", "")
    match = re.match(r"^g_lane\[(\d+)\]\.", name) or re.match(r"^u_blend\.g_slice\[(\d+)\]\.", name)
    return int(match.group(1)) if match else None


for name, component in design.components.items():
    master = cells.get(component["master"])
    if master is None or component["at"] is None:
        continue
    if master["class"] == "CORE SPACER" or component["master"].startswith("TAP"):
        continue
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    if name.startswith("spare_"):
        top.shapes(spare_layer).insert(box(x, y - 0.6, x + width, y + height + 0.6))
        continue
    if master["class"].startswith("BLOCK"):
        layer = ram_layer
    else:
        lane = lane_of(name)
        layer = control_layer if lane is None else lane_layers[lane]
    top.shapes(layer).insert(box(x, y, x + width, y + height))

# pins drawn larger than they are, so that each edge's pin field shows
die_x0, die_y0, die_x1, die_y1 = design.die
for name in design.pins:
    if design.pins[name]["at"] is None:
        continue
    x0, y0, x1, y1 = design.pin_box(name)
    if y1 >= die_y1 - 0.01:
        top.shapes(pin_layer).insert(box(x0 - 0.06, die_y1 - 1.6, x1 + 0.06, die_y1))
    else:
        top.shapes(pin_layer).insert(box(die_x0, y0 - 0.06, die_x0 + 1.6, y1 + 0.06))

# die edge and the lane column boundaries
top.shapes(edge_layer).insert(pya.Path([pya.Point(0, 0), pya.Point(int(die_x1 * 1000), 0),
                                         pya.Point(int(die_x1 * 1000), int(die_y1 * 1000)),
                                         pya.Point(0, int(die_y1 * 1000)), pya.Point(0, 0)], 300))
for lane, (low, high) in sorted(geometry["lanes"].items()):
    for x in (low, high):
        top.shapes(edge_layer).insert(box(x - 0.1, die_y0, x + 0.1, die_y1))

with tempfile.TemporaryDirectory() as folder:
    gds = os.path.join(folder, "picture.gds")
    layout.write(gds)
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, False)
    view.clear_layers()

    def show(layer, colour, solid=True):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if solid else 1
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

    show(20, CONTROL_COLOUR)
    for lane in range(8):
        show(10 + lane, LANE_COLOURS[lane])
    show(30, RAM_COLOUR)
    show(40, PIN_COLOUR)
    show(50, EDGE_COLOUR)
    show(60, SPARE_COLOUR)
    view.max_hier()
    view.zoom_box(pya.DBox(die_x0 - 1, die_y0 - 1, die_x1 + 1, die_y1 + 1))
    height_pixels = int(width_pixels * (die_y1 - die_y0 + 2) / (die_x1 - die_x0 + 2))
    view.save_image(image_path, width_pixels, height_pixels)
print(f"picture: {image_path}, {width_pixels} x {height_pixels} pixels")
