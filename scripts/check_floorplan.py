#!/usr/bin/env python3
"""Check the placed osmanthus_mhp against its floorplan, pin, macro, scan, slice and spare-cell rules."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DESIGN = os.environ.get("DESIGN", "osmanthus_mhp")
BUILD = Path(os.environ.get("BUILD_DIR", REPO / "build" / DESIGN))
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
LAYER = re.compile(r"^M\d$")
SPARE = re.compile(r"^spare_(c\d{3})_(\w+)$")

# the specification's reach from every register to the nearest spare cluster, Manhattan
SPARE_REACH = 15.0

# functions that every cluster must offer, by master prefix and least count
SPARE_FUNCTIONS = (
    ("flip-flop", ("DFF", "SDF"), 2),
    ("inverter", ("INV",), 1),
    ("buffer", ("BUF",), 1),
    ("2-input NAND", ("NAND2x",), 1),
    ("2-input NOR", ("NOR2x",), 1),
    ("2-input XOR", ("XOR2x",), 1),
    ("AOI21", ("AOI21x",), 1),
    ("OAI21", ("OAI21x",), 1),
    ("tie-high", ("TIEHI",), 1),
    ("tie-low", ("TIELO",), 1),
)


def tcl_settings(path):
    settings = {}
    lines = iter(path.read_text().splitlines())
    for line in lines:
        match = re.match(r"^set\s+(\w+)\s+\{([^}]*)$", line)
        if match:
            words = match.group(2).split()
            for line in lines:
                words += line.split("}")[0].split()
                if "}" in line:
                    break
            settings[match.group(1)] = " ".join(words)
            continue
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|[^\s\[$]\S*)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_range(text):
    low, high = text.split("-")
    return {f"M{index}" for index in range(int(low[1:]), int(high[1:]) + 1)}


def read_lefs(paths):
    cells = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                cells[master] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[master]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cells[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                direction = use = None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
                if direction == "OUTPUT":
                    cells[master]["outputs"].add(pin)
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if direction == "INPUT" and use not in ("POWER", "GROUND"):
                    cells[master]["inputs"].add(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return cells


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, flags=re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.components = {}
        for words in statements(text, "COMPONENTS"):
            status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            location = None
            orient = None
            if status:
                at = words.index(status)
                location = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units)
                orient = words[at + 5]
            self.components[words[1]] = {"master": words[2], "status": status, "at": location, "orient": orient}
        self.pins = {}
        for words in statements(text, "PINS"):
            pin = {"net": None, "layer": None, "rect": None, "at": None, "orient": "N", "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                    pin["rect"] = [int(words[index + n]) / self.units for n in (3, 4, 7, 8)]
                elif word in ("FIXED", "PLACED") and pin["at"] is None:
                    pin["at"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                    pin["orient"] = words[index + 5]
            self.pins[words[1]] = pin
        self.nets = {}
        self.net_layers = {}
        for words in statements(text, "NETS"):
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = connections
            self.net_layers[words[1]] = {
                words[n + 1] for n, word in enumerate(words[:-1])
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and LAYER.match(words[n + 1])
            }
        self.special = []
        for words in statements(text, "SPECIALNETS"):
            segment = None
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) \
                        and LAYER.match(words[index + 1]):
                    segment = (words[1], words[index + 1], int(words[index + 2]) / self.units, [])
                    self.special.append(segment)
                elif word == "(" and segment is not None:
                    points = segment[3]
                    last = points[-1] if points else (0.0, 0.0)
                    x, y = words[index + 1], words[index + 2]
                    points.append((last[0] if x == "*" else int(x) / self.units,
                                   last[1] if y == "*" else int(y) / self.units))

    def pin_box(self, name):
        pin = self.pins[name]
        x, y = pin["at"]
        x0, y0, x1, y1 = pin["rect"]
        if pin["orient"] == "S":
            x0, y0, x1, y1 = -x1, -y1, -x0, -y0
        elif pin["orient"] in ("E", "W"):
            x0, y0, x1, y1 = (-y1, x0, -y0, x1) if pin["orient"] == "W" else (y0, -x1, y1, -x0)
        return (x + x0, y + y0, x + x1, y + y1)


def read_tech(path):
    """Default routing widths and the rectangles of each fixed via, in um."""
    widths, vias = {}, {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "RECT" and via:
            vias[via].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] in (via, layer):
            via = layer = None
    return widths, vias


def def_vias(text, units):
    """Rectangles of the vias that the DEF defines, from RECT shapes or a via rule's cut array."""
    vias = {}
    for words in statements(text, "VIAS"):
        name = words[1]
        rects = []
        if "VIARULE" in words:
            def values(key, count):
                at = words.index(key)
                return [int(value) / units for value in words[at + 1:at + 1 + count]]
            cut_x, cut_y = values("CUTSIZE", 2)
            space_x, space_y = values("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for enclosure_x, enclosure_y in ((bottom_x, bottom_y), (top_x, top_y)):
                rects.append((-half_x - enclosure_x, -half_y - enclosure_y, half_x + enclosure_x, half_y + enclosure_y))
        else:
            for index, word in enumerate(words):
                if word == "RECT":
                    rects.append((int(words[index + 3]) / units, int(words[index + 4]) / units,
                                  int(words[index + 7]) / units, int(words[index + 8]) / units))
        vias[name] = rects
    return vias


def wiring_outside(text, units, die, widths, vias):
    """Every wire, special wire and via of the DEF that reaches past the die, as (net, layer, box)."""
    outside = []
    x_low, y_low, x_high, y_high = die

    def note(net, layer, rect):
        if rect[0] < x_low - 1e-6 or rect[1] < y_low - 1e-6 or rect[2] > x_high + 1e-6 or rect[3] > y_high + 1e-6:
            outside.append((net, layer, rect))

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for words in statements(text, section):
            net = words[1]
            layer = width = None
            last = None
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words) \
                        and LAYER.match(words[index + 1]):
                    layer = words[index + 1]
                    width = widths.get(layer, 0.0)
                    index += 2
                    if special:
                        width = int(words[index]) / units
                        index += 1
                    last = None
                    continue
                if word == "RECT" and index + 1 < len(words) and LAYER.match(words[index + 1]):
                    values = [int(words[index + n]) / units for n in (3, 4, 7, 8)]
                    note(net, words[index + 1], values)
                    index += 10
                    continue
                if word == "RECT" and last is not None:
                    values = [int(words[index + n]) / units for n in (2, 3, 4, 5)]
                    note(net, layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                    index += 7
                    continue
                if word == "(" and layer is not None:
                    x = last[0] if words[index + 1] == "*" and last else int(words[index + 1]) / units
                    y = last[1] if words[index + 2] == "*" and last else int(words[index + 2]) / units
                    end = words.index(")", index)
                    extension = int(words[index + 3]) / units if end > index + 3 else (0.0 if special else width / 2)
                    if last is not None:
                        half = width / 2
                        if last[0] == x:
                            note(net, layer, (x - half, min(last[1], y) - extension, x + half, max(last[1], y) + extension))
                        else:
                            note(net, layer, (min(last[0], x) - extension, y - half, max(last[0], x) + extension, y + half))
                    elif not special:
                        note(net, layer, (x - width / 2, y - width / 2, x + width / 2, y + width / 2))
                    last = (x, y)
                    index = end + 1
                    continue
                if word in vias and last is not None:
                    count_x = count_y = 1
                    step_x = step_y = 0.0
                    if index + 1 < len(words) and words[index + 1] == "DO":
                        count_x, count_y = int(words[index + 2]), int(words[index + 4])
                        step_x, step_y = int(words[index + 6]) / units, int(words[index + 7]) / units
                    for column in range(count_x):
                        for row in range(count_y):
                            for rect in vias[word]:
                                origin_x = last[0] + column * step_x
                                origin_y = last[1] + row * step_y
                                note(net, word, (origin_x + rect[0], origin_y + rect[1],
                                                 origin_x + rect[2], origin_y + rect[3]))
                index += 1
    return outside


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, name, faults, summary, details=()):
        self.checks += 1
        print(f"{'FAIL' if faults else 'PASS'} {name}: {summary}")
        for line in details:
            print(f"     {line}")
        if faults:
            self.failures += 1
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")


def read_geometry(path):
    geometry = {"lanes": {}, "macros": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "lane":
            geometry["lanes"][int(words[1])] = (float(words[2]), float(words[3]))
        elif words[0] == "macro":
            geometry["macros"][words[1]] = {
                "master": words[2], "box": tuple(float(value) for value in words[3:7]), "orient": words[7]}
        else:
            geometry[words[0]] = [float(value) for value in words[1:]]
    return geometry


def read_clusters(path):
    """Lattice point of each listed spare cluster, and the faults of the file."""
    clusters, faults = {}, []
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return clusters, [f"cannot read the cluster list {path}: {error}"]
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) != 4 or words[0] != "cluster" or not re.fullmatch(r"c\d{3}", words[1]):
                raise ValueError
            point = (float(words[2]), float(words[3]))
        except ValueError:
            faults.append(f"{path.name} line {number} not understood: {line.strip()}")
            continue
        if words[1] in clusters:
            faults.append(f"{path.name} lists {words[1]} twice")
        clusters[words[1]] = point
    if not clusters:
        faults.append(f"{path} lists no cluster")
    return clusters, faults


def read_record(path):
    """Spares taken and register pins rewired by a metal-only change, and the faults of its record."""
    taken, rewired, faults = {}, [], []
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return taken, rewired, [f"cannot read the change record {path}: {error}"]
    changes = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        changes += 1
        if words[0] == "taken" and len(words) >= 6 and re.fullmatch(r"c\d{3}", words[1]) \
                and all(re.fullmatch(r"\w+=\S+", word) for word in words[5:]):
            if words[2] in taken:
                faults.append(f"{path.name} takes {words[2]} twice")
            taken[words[2]] = {"cluster": words[1], "master": words[3],
                               "pins": dict(word.split("=", 1) for word in words[5:])}
        elif words[0] == "rewired" and len(words) == 5:
            rewired.append(tuple(words[1:]))
        elif words[0] == "renamed" and len(words) == 3:
            pass
        elif words[0] not in ("net", "branch") or len(words) != 2:
            faults.append(f"{path.name} line {number} not understood: {line.strip()}")
    if not changes:
        faults.append(f"{path} records no change")
    return taken, rewired, faults


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path,
                        default=Path(os.environ.get("IN_DEF", BUILD / "8_dpl.def")))
    parser.add_argument("--config", type=Path, default=REPO / "flow" / "config.tcl")
    parser.add_argument("--geometry", type=Path, default=BUILD / "floorplan_geometry.txt")
    parser.add_argument("--pins", type=Path, default=REPO / "pins" / f"{DESIGN}.pins")
    parser.add_argument("--sites", type=Path, default=BUILD / "slice_sites.txt")
    parser.add_argument("--clusters", type=Path, default=BUILD / "spare_clusters.txt")
    parser.add_argument("--eco-record", type=Path, default=os.environ.get("ECO_RECORD") or None)
    arguments = parser.parse_args()

    settings = tcl_settings(arguments.config)
    geometry = read_geometry(arguments.geometry)
    design = Def(arguments.def_file)

    # a taken spare flop that a change renamed to its register is judged as the spare it was
    if arguments.eco_record and arguments.eco_record.is_file():
        for line in arguments.eco_record.read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "renamed" and words[2] in design.components:
                design.components[words[1]] = design.components.pop(words[2])
                for net, terms in design.nets.items():
                    design.nets[net] = [(words[1] if inst == words[2] else inst, pin) for inst, pin in terms]
    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "SL", "R")]
    lefs += [PLATFORM / "lef" / f"{master}.lef" for master in settings["ram_masters"].split()]
    cells = read_lefs(lefs)
    report = Report()
    print(f"floorplan check of {arguments.def_file}")

    def box(name):
        component = design.components[name]
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        return (x, y, x + width, y + height)

    # filler cells fill the rows after routing and count for no utilization
    fillers = {name for name, component in design.components.items()
               if cells[component["master"]]["class"] == "CORE SPACER"}

    unplaced = [name for name, component in design.components.items() if component["at"] is None]
    report.check("placement", unplaced, f"{len(design.components)} instances, {len(unplaced)} unplaced")
    if unplaced:
        return 1

    # utilization
    die_x0, die_y0, die_x1, die_y1 = design.die
    core_area = (die_x1 - die_x0) * (die_y1 - die_y0)
    macro_area = 0.0
    cell_area = 0.0
    for name, component in design.components.items():
        if name in fillers:
            continue
        width, height = cells[component["master"]]["size"]
        if cells[component["master"]]["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    target = float(settings["utilization"])
    planned = (geometry["cell_area"][0] + geometry["macro_area"][0]) / core_area
    placed = (cell_area + macro_area) / core_area
    limit = float(settings["placed_utilization_limit"])
    faults = []
    if abs(planned - target) > 0.005:
        faults.append(f"floorplan utilization {planned:.3f} against {target}")
    if placed > limit:
        faults.append(f"placed utilization {placed:.3f} above {limit}")
    report.check("utilization", faults,
                 f"floorplan {100 * planned:.1f}% of {core_area:.0f} um2, placed {100 * placed:.1f}% (limit {100 * limit:.0f}%)")

    # macros
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    lanes = geometry["lanes"]
    ram_lanes = int(settings["ram_lanes"])
    lane_count = int(settings["lanes"])
    control_x = geometry["control"][0]
    macros = {name: component for name, component in design.components.items()
              if cells[component["master"]]["class"].startswith("BLOCK")}
    faults = []
    if sorted(macros) != sorted(geometry["macros"]):
        faults.append(f"macros {sorted(macros)} differ from the floorplan's {sorted(geometry['macros'])}")
    for name, component in macros.items():
        placed_box = box(name)
        if component["orient"] != ("FS" if settings["ram_orient"] == "MX" else settings["ram_orient"]):
            faults.append(f"{name} has orientation {component['orient']}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is {component['status']}, not fixed")
        core_y0 = geometry["core"][1]
        if not 0 <= placed_box[1] - core_y0 < geometry["site"][1]:
            faults.append(f"{name} is {placed_box[1] - core_y0:.3f} um above the core's south edge")
        planned_box = geometry["macros"].get(name, {}).get("box")
        if planned_box and max(abs(a - b) for a, b in zip(placed_box, planned_box)) > 0.001:
            faults.append(f"{name} moved from the floorplan's {planned_box}")
        if component["master"] == settings["buffer_ram"]:
            low = lanes[lane_count - ram_lanes][0]
            high = lanes[lane_count - 1][1]
            if placed_box[0] < low or placed_box[2] > high:
                faults.append(f"{name} is not under lanes {lane_count - ram_lanes} to {lane_count - 1}")
        elif placed_box[0] < control_x:
            faults.append(f"{name} is not in the control field")
    report.check("macros", faults, f"{len(macros)} macros, orientation {settings['ram_orient']}, within a row of the core's south edge")

    # keep-outs and pin channels
    faults = []
    keepouts = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
                for name, b in ((name, box(name)) for name in macros)}
    macro_boxes = {name: box(name) for name in macros}
    for name, component in design.components.items():
        if name in macros:
            continue
        cell_box = box(name)
        for macro, keepout in keepouts.items():
            if overlaps(cell_box, keepout):
                faults.append(f"{name} lies in the keep-out of {macro}")
    strap_count = []
    for name, macro_box in macro_boxes.items():
        channel_box = (macro_box[0] - halo - channel, macro_box[1], macro_box[0] - halo, macro_box[3])
        if channel_box[0] < die_x0:
            faults.append(f"{name} has no room for its pin channel")
        for other, other_box in keepouts.items():
            if other != name and overlaps(channel_box, other_box):
                faults.append(f"the pin channel of {name} meets {other}")
        nets = set()
        for net, layer, width, points in design.special:
            if layer == "M5" and len(points) == 2 and points[0][0] == points[1][0] \
                    and channel_box[0] < points[0][0] < channel_box[2] \
                    and min(points[0][1], points[1][1]) <= channel_box[1] + 1 \
                    and max(points[0][1], points[1][1]) >= channel_box[3] - 1:
                nets.add(net)
        strap_count.append(len(nets))
        if nets != {"VDD", "VSS"}:
            faults.append(f"the pin channel of {name} has straps of {sorted(nets)}")
    report.check("keep-outs", faults, f"halo {halo} um, pin channels {channel} um with M5 straps of both supplies")

    # pins against the pin-order file
    order = []
    for line in arguments.pins.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            order.append(line.split())
    faults = []
    listed = {pin for _, _, pin in order}
    signal_pins = {name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if listed != signal_pins:
        faults.append(f"pins not in both: {sorted(listed ^ signal_pins)[:10]}")
    previous = {}
    for edge, group, name in order:
        if name not in design.pins:
            continue
        pin = design.pins[name]
        x0, y0, x1, y1 = design.pin_box(name)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if edge == "north":
            if abs(y1 - die_y1) > 0.001 or pin["layer"] != settings["north_pin_layer"]:
                faults.append(f"{name} is not on the north edge on {settings['north_pin_layer']}")
            position = centre[0]
            if "north" in previous and position <= previous["north"]:
                faults.append(f"{name} is out of order on the north edge")
            low, high = lanes[int(group[4:])] if group.startswith("lane") else (control_x, die_x1)
            if not low <= position <= high:
                faults.append(f"{name} lies outside its {group} span {low:.2f} to {high:.2f}")
        else:
            if abs(x0 - die_x0) > 0.001 or pin["layer"] != settings["west_pin_layer"]:
                faults.append(f"{name} is not on the west edge on {settings['west_pin_layer']}")
            position = -centre[1]
            if "west" in previous and position <= previous["west"]:
                faults.append(f"{name} is out of order on the west edge")
        previous[edge] = position
    north = sum(1 for edge, _, _ in order if edge == "north")
    report.check("pins", faults, f"{north} north and {len(order) - north} west pins in the order of {arguments.pins.name}")

    # scan chains
    connections = defaultdict(dict)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            connections[inst][pin] = net
    pins_on_net = {net: {pin for inst, pin in terms if inst == "PIN"} for net, terms in design.nets.items()}
    scan_inputs = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if pin == "SI" and inst in design.components:
                scan_inputs[net].append(inst)

    def clock_of(inst):
        net = connections[inst].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst_name, pin in design.nets[net] if inst_name == "PIN"]
            if ports:
                return ports[0]
            drivers = [inst_name for inst_name, pin in design.nets[net] if inst_name != "PIN"
                       and pin in cells[design.components[inst_name]["master"]]["outputs"]]
            if not drivers:
                return None
            terms = connections[drivers[0]]
            net = terms.get("CLK", terms.get("A"))
        return None

    # a scan path may pass buffers and inverters that repair inserted
    def scan_loads(net):
        loads, ports = [], set()
        nets = [net]
        for current in nets:
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN":
                    ports.add(pin)
                elif pin == "SI":
                    loads.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", design.components[inst]["master"]):
                    output = connections[inst].get("Y")
                    if output and output not in nets and len(nets) < 64:
                        nets.append(output)
        return loads, ports

    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    core_chains = int(settings["core_chains"])
    faults = []
    lengths = []
    seen = set()
    for chain in range(core_chains + 1):
        clock = "clk_core" if chain < core_chains else "clk_fabric"
        net = design.pins.get(f"scan_in[{chain}]", {}).get("net")
        members = []
        while net is not None:
            loads, ports = scan_loads(net)
            if f"scan_out[{chain}]" in ports and not loads:
                break
            if len(loads) != 1:
                faults.append(f"chain {chain} breaks at net {net} with {len(loads)} scan inputs")
                break
            inst = loads[0]
            if inst in seen:
                faults.append(f"chain {chain} meets {inst} twice")
                break
            seen.add(inst)
            members.append(inst)
            if clock_of(inst) != clock:
                faults.append(f"chain {chain} holds {inst}, clocked from {clock_of(inst)}")
            net = connections[inst].get("QN")
        if net is None:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif members and design.components[members[-1]]["master"].startswith("DFF"):
            faults.append(f"chain {chain} ends on the synchronizer flop {members[-1]}")
        lengths.append(len(members))
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    core_lengths = lengths[:core_chains]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(1, 0.02 * max(core_lengths)):
        faults.append(f"core chains unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    report.check("scan chains", faults,
                 f"{core_chains} core chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops, "
                 f"fabric chain of {lengths[-1] if lengths else 0}")

    # routing layers
    faults = []
    signal_allowed = layer_range(settings["signal_layers"]) | layer_range(settings["clock_layers"]) | {"M1"}
    supply_allowed = {f"M{index}" for index in range(1, 10)}
    if max(int(layer[1:]) for layer in signal_allowed) > 7:
        faults.append(f"signal layers {settings['signal_layers']} reach above M7")
    for net, layers in design.net_layers.items():
        if layers - signal_allowed:
            faults.append(f"net {net} is routed on {sorted(layers - signal_allowed)}")
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M9":
                faults.append(f"supply pin {name} is on {pin['layer']}")
        elif pin["layer"] not in signal_allowed:
            faults.append(f"pin {name} is on {pin['layer']}")
    supply_layers = {layer for _, layer, _, _ in design.special}
    if supply_layers - supply_allowed:
        faults.append(f"supply wires on {sorted(supply_layers - supply_allowed)}")
    if not {"M8", "M9"} <= supply_layers:
        faults.append("no M8 and M9 supply mesh")
    routed = sum(1 for layers in design.net_layers.values() if layers)
    report.check("routing layers", faults,
                 f"signal on {'-'.join(sorted(signal_allowed)[::len(signal_allowed) - 1])} ({routed} nets routed), "
                 f"supply on {' '.join(sorted(supply_layers))}")

    # slice placement
    faults = []
    tolerance = float(settings["slice_tolerance"])
    sites = []
    for line in arguments.sites.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, lane, x, y = line.split()[:4]
            sites.append((name, int(lane), float(x), float(y)))
    worst = 0.0
    for name, lane, x, y in sites:
        if name not in design.components:
            faults.append(f"{name} is missing")
            continue
        cell_box = box(name)
        distance = math.hypot(cell_box[0] - x, cell_box[1] - y)
        worst = max(worst, distance)
        if distance > tolerance:
            faults.append(f"{name} of lane {lane} is {distance:.2f} um from its site")
        low, high = lanes[lane]
        if cell_box[0] < low or cell_box[2] > high:
            faults.append(f"{name} leaves the column of lane {lane}")
    if not sites:
        faults.append("no scripted sites")
    report.check("slice placement", faults,
                 f"{len(sites)} registers in their lane columns, at most {worst:.2f} um from their sites "
                 f"(limit {tolerance} um)")

    # local utilization of the lane columns
    faults = []
    column_limit = float(settings["column_utilization_limit"])
    summary = []
    for lane, (low, high) in sorted(lanes.items()):
        column = (low, die_y0, high, die_y1)
        free = (high - low) * (die_y1 - die_y0)
        for keepout in keepouts.values():
            if overlaps(column, keepout):
                free -= (min(high, keepout[2]) - max(low, keepout[0])) * (min(die_y1, keepout[3]) - max(die_y0, keepout[1]))
        used = 0.0
        for name, component in design.components.items():
            if name in macros or name in fillers:
                continue
            cell_box = box(name)
            centre = (cell_box[0] + cell_box[2]) / 2
            if low <= centre < high:
                used += (cell_box[2] - cell_box[0]) * (cell_box[3] - cell_box[1])
        share = used / free
        summary.append(f"{100 * share:.0f}")
        if share > column_limit:
            faults.append(f"lane {lane} column at {100 * share:.1f}% of {free:.0f} um2")
    report.check("lane columns", faults, f"local utilization by lane {' '.join(summary)}% (limit {100 * column_limit:.0f}%)")

    # spare cells
    clusters, faults = read_clusters(arguments.clusters)
    roles = settings.get("spare_cells", "").split()
    tie_master = settings.get("spare_tie_cell")
    if not roles or len(roles) % 2 or not tie_master:
        faults.append(f"{arguments.config.name} gives no spare_cells as role and master pairs, or no spare_tie_cell")
    plan = {"tie": tie_master, **dict(zip(roles[::2], roles[1::2]))}
    members = defaultdict(dict)
    for name in design.components:
        match = SPARE.match(name)
        if match:
            members[match.group(1)][match.group(2)] = name
    for cluster in sorted(set(members) - set(clusters)):
        faults.append(f"cluster {cluster} has {len(members[cluster])} cells in the layout but is not listed")

    # spares taken by a metal-only change
    taken = {}
    if arguments.eco_record:
        record = arguments.eco_record.name
        taken, rewired, record_faults = read_record(arguments.eco_record)
        faults += record_faults
        for name, entry in sorted(taken.items()):
            match = SPARE.match(name)
            if name not in design.components or not match or match.group(2) == "tie":
                faults.append(f"{record} takes {name}, which is no spare cell of the layout")
            elif match.group(1) != entry["cluster"]:
                faults.append(f"{record} gives {name} to cluster {entry['cluster']}")
            elif design.components[name]["master"] != entry["master"]:
                faults.append(f"{record} takes {name} as {entry['master']}, "
                              f"the layout has {design.components[name]['master']}")
        for inst, pin, _, new_net in rewired:
            found = connections.get(inst, {}).get(pin)
            if found != new_net:
                faults.append(f"{record} rewires {inst} {pin} to {new_net}, the layout has "
                              f"{f'net {found}' if found else 'no net'}")

    centres = {}
    for cluster in sorted(clusters):
        cluster_cells = members.get(cluster, {})
        if not cluster_cells:
            faults.append(f"cluster {cluster} is listed but not in the layout")
            continue
        for role, master in plan.items():
            name = f"spare_{cluster}_{role}"
            if role not in cluster_cells:
                faults.append(f"{name} is missing")
            elif design.components[name]["master"] != master:
                faults.append(f"{name} is {design.components[name]['master']}, not {master}")
        for role in sorted(set(cluster_cells) - set(plan)):
            faults.append(f"{cluster_cells[role]} has no role in spare_cells")
        spares = [name for role, name in sorted(cluster_cells.items()) if role != "tie"]
        for function, prefixes, least in SPARE_FUNCTIONS:
            count = sum(1 for name in spares if design.components[name]["master"].startswith(prefixes))
            if count < least:
                faults.append(f"cluster {cluster} holds {count} {function}, at least {least} needed")

        net = f"spare_{cluster}_lo"
        tie = f"spare_{cluster}_tie"
        expected = set()
        if "tie" in cluster_cells:
            drivers = cells[design.components[tie]["master"]]["outputs"]
            expected |= {(tie, pin) for pin in drivers}
            if not any(connections[tie].get(pin) == net for pin in drivers):
                faults.append(f"{tie} does not drive {net}")
        for name in spares:
            master = cells[design.components[name]["master"]]
            if name in taken:
                tied = {pin for pin in master["inputs"] if connections[name].get(pin) == net}
                driving = {pin for pin in master["outputs"]
                           if connections[name].get(pin) and len(design.nets[connections[name][pin]]) > 1}
                expected |= {(name, pin) for pin in tied}
                if tied == master["inputs"] and not driving:
                    faults.append(f"{name} is taken in {record} but still tied to {net} and open")
                    continue
                for pin in sorted(master["inputs"]):
                    if not connections[name].get(pin):
                        faults.append(f"{name} {pin} is on no net")
                for pin, patch_net in sorted(taken[name]["pins"].items()):
                    if pin in tied or pin in master["outputs"] - driving:
                        faults.append(f"{name} {pin} is {'tied' if pin in tied else 'open'}, "
                                      f"not on {patch_net} as {record} has it")
                    elif pin not in master["inputs"] | master["outputs"]:
                        faults.append(f"{record} names pin {pin}, which {name} does not have")
                continue
            for pin in sorted(master["inputs"]):
                expected.add((name, pin))
                found = connections[name].get(pin)
                if found != net:
                    faults.append(f"{name} {pin} is on {f'net {found}' if found else 'no net'}, not on {net}")
            for pin in sorted(master["outputs"]):
                found = connections[name].get(pin)
                if found and len(design.nets[found]) > 1:
                    faults.append(f"{name} {pin} drives net {found}")
        if net not in design.nets:
            faults.append(f"tie net {net} is missing")
        else:
            others = [f"{inst} {pin}" for inst, pin in design.nets[net] if (inst, pin) not in expected]
            if others:
                faults.append(f"tie net {net} also reaches {', '.join(others[:4])}"
                              f"{f' and {len(others) - 4} more' if len(others) > 4 else ''}")

        # the DEF writer gives a FIRM cell as FIXED, so only a PLACED spare shows one that a stage may move
        for name in cluster_cells.values():
            if design.components[name]["status"] not in ("FIXED", "FIRM"):
                faults.append(f"{name} is {design.components[name]['status']}, not FIRM")
        boxes = [box(name) for name in cluster_cells.values()]
        centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # figures for the run record
    spare_count = tie_count = 0
    spare_area = tie_area = 0.0
    for cluster_cells in members.values():
        for role, name in cluster_cells.items():
            width, height = cells[design.components[name]["master"]]["size"]
            if role == "tie":
                tie_count += 1
                tie_area += width * height
            else:
                spare_count += 1
                spare_area += width * height

    # reach from every register
    registers = [name for name, component in design.components.items()
                 if component["master"].startswith(("SDF", "DFF")) and not SPARE.match(name)]
    farthest = (0.0, None, None)
    if not registers:
        faults.append("no registers in the layout")
    if not centres:
        faults.append("no listed cluster in the layout")
    for name in registers if centres else []:
        x0, y0, x1, y1 = box(name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, name, cluster)
        if distance > SPARE_REACH:
            faults.append(f"register {name} is {distance:.2f} um from the nearest cluster {cluster}")

    # clusters by lane column and control field
    columns = {f"lane {lane} column": 0 for lane in sorted(lanes)}
    columns["control field"] = 0
    for cx, _ in centres.values():
        lane = next((lane for lane, (low, high) in lanes.items() if low <= cx < high), None)
        if lane is not None:
            columns[f"lane {lane} column"] += 1
        elif control_x <= cx <= geometry["control"][1]:
            columns["control field"] += 1
    for column, count in columns.items():
        if count == 0:
            faults.append(f"no cluster in the {column}")

    details = [f"clusters by lane column {min(lanes)} to {max(lanes)}: "
               f"{' '.join(str(columns[f'lane {lane} column']) for lane in sorted(lanes))}, "
               f"control field {columns['control field']}"]
    reach = "not measured"
    if farthest[1]:
        reach = f"at most {farthest[0]:.2f} um from a cluster (limit {SPARE_REACH} um)"
        details.append(f"farthest register {farthest[1]}, {farthest[0]:.2f} um from cluster {farthest[2]}")
    in_use = f" ({len(taken)} taken by {arguments.eco_record.name})" if arguments.eco_record else ""
    report.check("spare cells", faults,
                 f"{len(centres)} clusters ({len(clusters)} listed), {spare_count} spare cells of {spare_area:.1f} um2"
                 f"{in_use} and {tie_count} tie cells of {tie_area:.1f} um2, {len(registers)} registers {reach}", details)

    # every shape inside the die
    text = Path(arguments.def_file).read_text()
    widths, tech_vias = read_tech(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")
    outside = wiring_outside(text, design.units, design.die, widths, {**tech_vias, **def_vias(text, design.units)})
    for name in design.pins:
        if design.pins[name]["at"] is not None and design.pins[name]["rect"] is not None:
            pin_box = design.pin_box(name)
            if not (design.die[0] <= pin_box[0] and design.die[1] <= pin_box[1]
                    and pin_box[2] <= design.die[2] and pin_box[3] <= design.die[3]):
                outside.append((name, design.pins[name]["layer"], pin_box))
    faults = [f"{net} on {layer} reaches {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f}"
              for net, layer, rect in outside]
    report.check("die boundary", faults,
                 f"wires, special wires, vias and pins within the die {design.die[2] - design.die[0]:.3f} x "
                 f"{design.die[3] - design.die[1]:.3f} um ({len(outside)} outside)")

    print(f"floorplan check: {report.failures} of {report.checks} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
