#!/usr/bin/env python3
"""Map the patch netlist onto free spare cells of the routed base and write the edits."""

import argparse
import re
import sys


def read_def(path):
    places = {}
    masters = {}
    net_pins = {}
    pin_net = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END" and section and line.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            text, entry = entry, ""
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if found:
                    name, master, x, y = found.groups()
                    masters[name] = master
                    places[name] = (int(x), int(y))
            else:
                found = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
                if not found:
                    continue
                name, rest = found.groups()
                head = rest.split("+", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                net_pins[name] = pins
                for inst, pin in pins:
                    pin_net[(inst, pin)] = name
    return places, masters, net_pins, pin_net


def read_patch(path):
    text = open(path).read()
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
        cells.append({"name": name, "master": master, "pins": {pin: net.strip() for pin, net in pins.items()}})
    outputs = set()
    for decl in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        high, low, base = decl
        if high:
            outputs.update(f"{base}[{index}]" for index in range(int(low), int(high) + 1))
        else:
            outputs.add(base)
    return cells, outputs


def read_ports(path):
    """Each port's connections as (kind, instance, pin, weight), in file order."""
    ports = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        port, kind, inst, pin = words[:4]
        weight = int(words[4]) if len(words) > 4 else 1
        ports.setdefault(port, []).append((kind, inst, pin, weight))
    return ports


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        cluster, inst, master, x, y, orient, state = line.split()
        spares.append({"cluster": cluster, "inst": inst, "master": master, "x": round(float(x) * 1000),
                       "y": round(float(y) * 1000), "state": state})
    return spares


OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    places, masters, net_pins, pin_net = read_def(args.def_path)
    cells, outputs = read_patch(args.patch)
    ports = read_ports(args.ports)
    spares = read_spares(args.spares)
    synth_text = open(args.synth).read()

    problems = []
    registers = {port: entries[0][1] for port, entries in ports.items() if entries[0][0] == "register"}
    port_nets = set()
    for cell in cells:
        port_nets.update(cell["pins"].values())
    for port in port_nets:
        if port.startswith("_") or port in outputs:
            continue
        if port not in ports:
            problems.append(f"patch input {port} has no base connection")
    for port in outputs:
        if port not in ports or any(entry[0] != "drives" for entry in ports[port]):
            problems.append(f"patch output {port} drives no base pin")
    for port, entries in ports.items():
        for kind, inst, pin, _weight in entries:
            if kind == "register":
                if not any(cell["name"].split("$")[0] == port for cell in cells):
                    problems.append(f"no patch register {port}")
                if f"\\{inst} " not in synth_text and f" {inst} " not in synth_text:
                    problems.append(f"{inst} is not a register of the resynthesized netlist")
            elif inst not in places:
                problems.append(f"{port}: no instance {inst} in the base")
            elif kind in ("net", "moved", "drives") and (inst, pin) not in pin_net:
                problems.append(f"{port}: pin {inst}/{pin} is not connected in the base")
    if problems:
        for problem in problems:
            print("ECO FAIL", problem)
        sys.exit(1)

    # anchors: base positions that each patch net reaches
    anchors = {}
    for port, entries in ports.items():
        for kind, inst, pin, weight in entries:
            if kind in ("net", "moved", "drives"):
                anchors.setdefault(port, []).extend([places[inst]] * weight)
    position = {}
    for cell in cells:
        points = [point for net in cell["pins"].values() for point in anchors.get(net, [])]
        position[cell["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else None
    net_cells = {}
    for cell in cells:
        for net in cell["pins"].values():
            net_cells.setdefault(net, []).append(cell["name"])
    for _ in range(50):
        for cell in cells:
            points = [point for net in cell["pins"].values() for point in anchors.get(net, [])]
            for net in cell["pins"].values():
                points += [position[other] for other in net_cells[net]
                           if other != cell["name"] and position[other] is not None]
            if points:
                position[cell["name"]] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
    if any(point is None for point in position.values()):
        print("ECO FAIL a patch cell reaches no base pin")
        sys.exit(1)

    # nearest free spare of the same cell, cells with the most base pins first
    free = [spare for spare in spares if spare["state"] == "free"]
    order = sorted(cells, key=lambda cell: -sum(len(anchors.get(net, [])) for net in cell["pins"].values()))
    taken = {}
    for cell in order:
        x, y = position[cell["name"]]
        choices = [spare for spare in free if spare["master"] == cell["master"]]
        if not choices:
            print(f"ECO FAIL no free spare {cell['master']} for {cell['name']}")
            sys.exit(1)
        best = min(choices, key=lambda spare: abs(spare["x"] - x) + abs(spare["y"] - y))
        free.remove(best)
        taken[cell["name"]] = best

    # reset tree: buffers from the synchronizer's non-inverting test bypass
    kind, inst, pin, _weight = ports.get("reset_n", [(None, None, None, 0)])[0]
    reset_nets = []
    if kind == "reset":
        stage_net = pin_net[(inst, pin)]
        roots = [pin_net.get((load, "Y")) for load, load_pin in net_pins[stage_net]
                 if load != inst and masters[load].startswith("AO21")]
        queue = [root for root in roots if root]
        while queue:
            net = queue.pop()
            if net in reset_nets:
                continue
            reset_nets.append(net)
            for load, load_pin in net_pins[net]:
                if load_pin == "A" and masters.get(load, "").startswith("BUF") and (load, "Y") in pin_net:
                    queue.append(pin_net[(load, "Y")])
        if not reset_nets:
            print("ECO FAIL no reset tree found from", inst)
            sys.exit(1)

    def net_driver(net):
        for inst, pin in net_pins[net]:
            if pin in OUTPUT_PINS and inst in places:
                return places[inst]
        return None

    # leaf nets of the core clock that reach flip-flops alone
    def register_leaf(net):
        loads = [(inst, pin) for inst, pin in net_pins[net] if pin not in OUTPUT_PINS]
        return loads and all(pin == "CLK" and re.match(r"S?DFF|SDF", masters.get(inst, "")) for inst, pin in loads)

    clock_nets = sorted(net for net in net_pins
                        if net.startswith("clknet_leaf") and net.endswith("clk_core") and register_leaf(net))

    def nearest_clock(point):
        best, best_distance = None, None
        for net in clock_nets:
            for inst, pin in net_pins[net]:
                if pin != "CLK" or inst not in places:
                    continue
                distance = abs(places[inst][0] - point[0]) + abs(places[inst][1] - point[1])
                if best_distance is None or distance < best_distance:
                    best, best_distance = net, distance
        return best

    def nearest_reset(point):
        return min(reset_nets, key=lambda net: abs(net_driver(net)[0] - point[0]) + abs(net_driver(net)[1] - point[1]))

    def new_net(net):
        return "eco_" + re.sub(r"\W", "", net.replace("[", "").replace("]", "")).strip("_")

    edits = []
    changed = set()
    record_spares = []
    for cell in cells:
        spare = taken[cell["name"]]
        point = (spare["x"], spare["y"])
        functions = []
        for pin, net in sorted(cell["pins"].items()):
            old = pin_net.get((spare["inst"], pin))
            if old:
                changed.add(old)
                edits.append(f"eco_disconnect {{{spare['inst']}}} {pin}")
            kind = ports[net][0][0] if net in ports else None
            if kind == "clock":
                target = nearest_clock(point)
            elif kind == "reset":
                target = nearest_reset(point)
            elif kind in ("net", "moved"):
                target = pin_net[(ports[net][0][1], ports[net][0][2])]
            else:
                target = new_net(net)
            changed.add(target)
            edits.append(f"eco_connect {{{spare['inst']}}} {pin} {{{target}}}")
            functions.append(f"{pin}={net}")
        record_spares.append(f"taken {spare['cluster']} {spare['inst']} {spare['master']} {cell['name']} "
                             + " ".join(functions))

    record_rewired = []
    for port, entries in sorted(ports.items()):
        for kind, inst, pin, _weight in entries:
            if kind != "drives":
                continue
            old = pin_net[(inst, pin)]
            target = new_net(port)
            edits.append(f"eco_disconnect {{{inst}}} {pin}")
            edits.append(f"eco_connect {{{inst}}} {pin} {{{target}}}")
            changed.update((old, target))
            record_rewired.append(f"rewired {inst} {pin} {old} {target}")

    # a taken flop becomes the register of the changed RTL, under that register's name
    record_renamed = []
    for cell in cells:
        register = registers.get(cell["name"].split("$")[0])
        if register:
            spare = taken[cell["name"]]["inst"]
            edits.append(f"eco_rename {{{spare}}} {{{register}}}")
            record_renamed.append(f"renamed {spare} {register}")

    with open(args.edits, "w") as handle:
        handle.write("# written by eco/map_patch.py\n")
        handle.write("\n".join(edits) + "\n")
        handle.write("set eco_changed_nets {\n" + "\n".join(f"    {{{net}}}" for net in sorted(changed)) + "\n}\n")
    with open(args.record, "w") as handle:
        handle.write("# metal-only change, written by eco/map_patch.py\n")
        handle.write("# taken cluster instance cell patch_cell pin=patch_net ...\n")
        handle.write("\n".join(record_spares) + "\n")
        handle.write("# rewired instance pin old_net new_net\n")
        handle.write("\n".join(record_rewired) + "\n")
        handle.write("# renamed spare register\n")
        handle.write("\n".join(record_renamed) + "\n")
        handle.write("# rerouted nets\n")
        handle.write("\n".join(f"net {net}" for net in sorted(changed)) + "\n")
    print(f"{len(cells)} patch cells on {len({s['cluster'] for s in taken.values()})} clusters, "
          f"{len(record_rewired)} pins rewired, {len(changed)} nets rerouted")


if __name__ == "__main__":
    main()
