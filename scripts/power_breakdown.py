#!/usr/bin/env python3
"""Power of a sign-off run by class of cell, by unit and by clock gate."""

import argparse
import glob
import json
import math
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER = re.compile(r"(SDF|DFF)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP|TIE)")
SPARE = re.compile(r"spare_")
CLOCK_BUFFER_NAME = re.compile(r"clkbuf_")
D_RATE_SPLIT = 0.10
REPORT_TOLERANCE_MW = 1e-3
SUM_TOLERANCE = 1e-6
LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}\n]*);?|(\w+)\s*\(([^)]*)\)\s*;?")
VOLTS = {"v": 1.0, "mv": 1e-3}
FARADS = {"pf": 1e-12, "ff": 1e-15}

CLASSES = [
    ("stated", "stated RAM power"),
    ("ram_clock", "RAM clock pins"),
    ("ram_data", "RAM data pins and leakage"),
    ("ungated_low", "registers, ungated clock, D under 10%"),
    ("ungated_high", "registers, ungated clock, D 10% or more"),
    ("gated_low", "registers, gated clock, D under 10%"),
    ("gated_high", "registers, gated clock, D 10% or more"),
    ("gates", "clock gates"),
    ("tree", "clock tree buffers"),
    ("logic", "combinational"),
    ("physical", "filler, tap, tie and spare cells"),
    ("leakage", "leakage of cells"),
]
UNIT_COLUMNS = ["registers", "clock gates", "clock tree", "combinational", "RAM", "leakage"]


class Failure(Exception):
    pass


def open_file(path, mode="r"):
    try:
        return open(path, mode)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path):
    rows = []
    seen = set()
    with open_file(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {line_number}"
            if len(fields) != len(header):
                raise Failure(f"{where}: {len(fields)} fields, expected {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            internal, switching, leakage, total = (number(fields[i], where) for i in index[2:])
            if abs(internal + switching + leakage - total) > SUM_TOLERANCE * abs(total) + 1e-15:
                raise Failure(f"{where}: internal, switching and leakage do not add up to total_w")
            if not name or not cell or name in seen:
                raise Failure(f"{where}: empty or repeated instance '{name}'")
            seen.add(name)
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    first_other = None
    # The code that applies the activity follows the last activity line, so any other line
    # between two activity lines is a damaged one.
    with open_file(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                first_other = first_other or line_number
                continue
            if first_other:
                raise Failure(f"{path} line {first_other}: cannot parse")
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path} line {line_number}: cannot parse")
            density = number(match.group(2), f"{path} line {line_number}")
            duty = number(match.group(3), f"{path} line {line_number}")
            if density < 0 or not 0 <= duty <= 1:
                raise Failure(f"{path} line {line_number}: density or duty out of range")
            activity[match.group(1).replace("\\", "")] = (density, duty)
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_liberty(path):
    with open_file(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(6)] = match.group(7).strip()
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def groups(node, kind):
    for group in node["groups"]:
        if group["kind"] == kind:
            yield group
        elif group["kind"] == "bus" and kind == "pin":
            yield from groups(group, kind)


def clock_pin_energy(paths):
    """Energy per transition in J of each clock pin of each RAM cell."""
    energy = {}
    for path in paths:
        for library in groups(read_liberty(path), "library"):
            attributes = library["attributes"]
            voltage = re.fullmatch(r"(\d*\.?\d+)\s*(\w+)", attributes.get("voltage_unit", ""))
            capacitance = re.fullmatch(r"(\d*\.?\d+)\s*,\s*(\w+)", attributes.get("capacitive_load_unit", ""))
            if not voltage or not capacitance or voltage.group(2).lower() not in VOLTS \
                    or capacitance.group(2).lower() not in FARADS:
                raise Failure(f"{path}: no voltage or capacitance unit that can be read")
            unit = (float(voltage.group(1)) * VOLTS[voltage.group(2).lower()]) ** 2 \
                * float(capacitance.group(1)) * FARADS[capacitance.group(2).lower()]
            for cell in groups(library, "cell"):
                pins = {}
                for pin in groups(cell, "pin"):
                    if pin["attributes"].get("clock") != "true":
                        continue
                    edges = {"rise_power": [], "fall_power": []}
                    for power in groups(pin, "internal_power"):
                        for kind, values in edges.items():
                            for table in groups(power, kind):
                                text = table["attributes"].get("values", "")
                                values += [number(value, f"{path} pin {pin['name']}")
                                           for value in re.split(r'[\s,"]+', text) if value]
                    if edges["rise_power"] and edges["fall_power"]:
                        pins[pin["name"]] = unit * (sum(edges["rise_power"]) / len(edges["rise_power"])
                                                    + sum(edges["fall_power"]) / len(edges["fall_power"])) / 2
                energy[cell["name"]] = pins
    return energy


def read_limits(path):
    with open_file(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"cannot parse {path}: {error}")
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise Failure(f"{path} has no table [power] with macro_mw")
    clocks = sorted({name for clock in limits.get("timing", {}).get("clock", []) for name in clock.get("name", [])})
    if not clocks:
        raise Failure(f"{path} names no clock")
    return {cell: number(str(value), f"{path} macro_mw.{cell}") for cell, value in stated.items()}, clocks


def read_report(path):
    with open_file(path) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except (json.JSONDecodeError, AttributeError) as error:
            raise Failure(f"cannot parse {path}: {error}")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"{path} has no figure power_mw")
    return figures


def unit_of(name):
    scopes = name.replace("/", ".").split(".")[:-1]
    for depth, scope in enumerate(scopes):
        if not scope.startswith("g_"):
            return ".".join(scopes[:depth + 1])
    return ".".join(scopes) or "top level"


def breakdown(run, limits_path):
    if not os.path.isdir(run):
        raise Failure(f"no run folder {run}")
    rows = read_table(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    figures = read_report(os.path.join(run, "report.json"))
    stated_mw, clock_names = read_limits(limits_path)
    energy = clock_pin_energy(sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))))

    def pin(instance, name):
        key = instance.replace("/", ".") + "." + name
        if key not in activity:
            raise Failure(f"no activity on {key}")
        return activity[key]

    # clock ports and clock gate outputs by their activity
    ports = {}
    for name in clock_names:
        if name not in activity or activity[name][0] <= 0:
            raise Failure(f"no activity on clock port {name}")
        ports[activity[name]] = name
    port_densities = {clock[0] for clock in ports}
    gate_rows = [row for row in rows if CLOCK_GATE.match(row[1]) and not SPARE.match(row[0])]
    outputs = defaultdict(list)
    for row in gate_rows:
        outputs[pin(row[0], "GCLK")].append(row[0])

    def root_of(clock, depth=0):
        if clock in ports:
            return ports[clock]
        if clock in outputs and depth < 8:
            roots = {root_of(pin(gate, "CLK"), depth + 1) for gate in outputs[clock]}
            if None not in roots and len(roots) == 1:
                return roots.pop()
        return None

    # classes, units and gate loads
    power = defaultdict(float)
    counts = defaultdict(int)
    units = defaultdict(lambda: defaultdict(float))
    loads = defaultdict(lambda: [0, 0])
    ram_internal = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        dynamic = internal + switching
        unit = unit_of(name)
        if cell in energy or cell in stated_mw:
            if not energy.get(cell):
                raise Failure(f"no Liberty of {cell} that charges internal power on a clock pin")
            if cell not in stated_mw:
                raise Failure(f"no stated power for {cell} in [power] of {limits_path}")
            clocks = {pin(name, pin_name) for pin_name in energy[cell]}
            clock_w = sum(joules * pin(name, pin_name)[0] for pin_name, joules in energy[cell].items())
            if clock_w > internal * (1 + 1e-3) + 1e-12:
                raise Failure(f"{name}: its clock pins alone give {clock_w * 1e3:.4f} mW, above the table's "
                              f"internal {internal * 1e3:.4f} mW")
            for clock in clocks:
                loads[clock][1] += 1
            ram_internal += internal
            for kind, value in (("stated", stated_mw[cell] * 1e-3), ("ram_clock", clock_w),
                                ("ram_data", total - clock_w)):
                power[kind] += value
                counts[kind] += 1
            units[unit]["RAM"] += total + stated_mw[cell] * 1e-3
            continue

        if SPARE.match(name) or PHYSICAL.match(cell):
            kind, column = "physical", "combinational"
        elif REGISTER.match(cell):
            clock = pin(name, "CLK")
            if clock[0] in port_densities:
                kind = "ungated_"
                root = next(port for port_clock, port in ports.items() if port_clock[0] == clock[0])
            else:
                kind, root = "gated_", root_of(clock)
            if root is None:
                raise Failure(f"{name}: CLK activity matches no clock port or clock gate output")
            rate = pin(name, "D")[0] / (activity[root][0] / 2)
            loads[clock][0] += 1
            kind += "low" if rate < D_RATE_SPLIT else "high"
            column = "registers"
        elif CLOCK_GATE.match(cell):
            kind, column = "gates", "clock gates"
        elif BUFFER.match(cell) and pin(name, "A") in ports.keys() | outputs.keys():
            kind, column, unit = "tree", "clock tree", "clock tree"
        else:
            if CLOCK_BUFFER_NAME.match(name):
                raise Failure(f"{name}: clock buffer by name whose input carries no clock activity")
            kind, column = "logic", "combinational"
        power[kind] += dynamic
        counts[kind] += 1
        power["leakage"] += leakage
        counts["leakage"] += 1
        units[unit][column] += dynamic
        units[unit]["leakage"] += leakage

    # totals against the table and the report
    table_w = sum(row[5] for row in rows)
    stated_w = power["stated"]
    total_w = sum(power.values())
    units_w = sum(sum(columns.values()) for columns in units.values())
    for label, value in (("class", total_w), ("unit", units_w)):
        if abs(value - stated_w - table_w) > SUM_TOLERANCE * table_w:
            raise Failure(f"{label} total {(value - stated_w) * 1e3:.6f} mW differs from the table's "
                          f"{table_w * 1e3:.6f} mW")
    if abs(total_w * 1e3 - figures["power_mw"]) > REPORT_TOLERANCE_MW:
        raise Failure(f"table {table_w * 1e3:.4f} mW and stated RAM power {stated_w * 1e3:.4f} mW give "
                      f"{total_w * 1e3:.4f} mW, but report.json gives power_mw {figures['power_mw']:.4f}")

    gates = []
    for name, cell, internal, switching, leakage, total in gate_rows:
        clock, output = pin(name, "CLK"), pin(name, "GCLK")
        root = root_of(clock)
        if root is None:
            raise Failure(f"{name}: CLK activity matches no clock port or clock gate output")
        # A gate whose output looks exactly like its clock port shares its loads with the port.
        shown = loads[output] if output not in ports else ["-", "-"]
        gates.append((name, root, pin(name, "ENA")[1], output[0] / clock[0] if clock[0] else 0.0, total,
                      *shown, len(outputs[output])))
    return {"run": os.path.basename(os.path.normpath(run)), "instances": len(rows), "power": power,
            "counts": counts, "units": units, "gates": gates, "ram_share": power["ram_clock"] / ram_internal
            if ram_internal else 0.0, "figures": figures, "total_w": total_w}


def render(result):
    power, counts, units, total_w = result["power"], result["counts"], result["units"], result["total_w"]
    lines = [f"power of {result['run']} at TT on the sustained workload", ""]

    lines.append(f"{'class':<42} {'cells':>7} {'mW':>9} {'%':>6}")
    for kind, label in CLASSES:
        lines.append(f"{label:<42} {counts[kind]:>7} {power[kind] * 1e3:>9.3f} {100 * power[kind] / total_w:>6.1f}")
    lines.append(f"{'total':<42} {result['instances']:>7} {total_w * 1e3:>9.3f} {100.0:>6.1f}")
    lines.append("")
    notes = (f"The RAM clock pins carry {100 * result['ram_share']:.1f}% of the RAM internal power, taken as "
             "the Liberty energy per clock transition times the clock pin density. A register is on an ungated "
             "clock when its CLK density is that of a clock port, and its D rate is its D density over the edge "
             "rate (half the density) of that port. A buffer or inverter is in the clock tree when its input has "
             "exactly the density and duty of a clock port or of a clock gate output.")
    figures = result["figures"]
    groups = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    if all(isinstance(figures.get(key), (int, float)) for key in groups):
        notes += (" The report's own groups are clock {:.3f}, sequential {:.3f}, combinational {:.3f} and "
                  "macro {:.3f} mW.".format(*(figures[key] for key in groups)))
    lines += textwrap.wrap(notes, 100) + [""]

    lines += textwrap.wrap("Cells whose names carry no hierarchy (most logic after synthesis, and the repair, "
                           "hold and port buffers) are listed as top level. The RAM column includes the stated "
                           "RAM power.", 100)
    lines.append(f"{'unit':<22}" + "".join(f"{column:>14}" for column in UNIT_COLUMNS) + f"{'total mW':>14}")
    for unit in sorted(units, key=lambda name: (-sum(units[name].values()), name)):
        columns = units[unit]
        lines.append(f"{unit:<22}" + "".join(f"{columns[column] * 1e3:>14.3f}" for column in UNIT_COLUMNS)
                     + f"{sum(columns.values()) * 1e3:>14.3f}")
    lines.append("")

    lines += textwrap.wrap("Passed is the share of clock edges that reach GCLK. Where several clock gates have "
                           "outputs of the same activity, the register and RAM counts are those of the whole "
                           "group, over its size.", 100)
    lines.append(f"{'clock gate':<52} {'clock':<11} {'ENA duty':>9} {'passed':>8} {'uW':>8} {'registers':>10} "
                 f"{'RAMs':>7}")
    for name, root, duty, passed, total, registers, macros, alike in sorted(
            result["gates"], key=lambda gate: (-gate[4], gate[0])):
        if alike > 1 and registers != "-":
            registers, macros = f"{registers}/{alike}", f"{macros}/{alike}"
        lines.append(f"{name:<52} {root:<11} {duty:>9.4f} {passed:>8.4f} {total * 1e6:>8.3f} "
                     f"{registers:>10} {macros:>7}")
    lines.append("")
    lines.append(f"POWER BREAKDOWN total {total_w * 1e3:.3f} mW (report {figures['power_mw']:.3f} mW)")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="limits file with the stated RAM power")
    parser.add_argument("--output", help="file for a copy of the report")
    args = parser.parse_args()

    try:
        text = render(breakdown(args.run, args.limits))
    except Failure as error:
        # Remove an earlier report, so that no figure of an older run is left beside a failed one.
        if args.output and os.path.exists(args.output):
            os.remove(args.output)
        print(f"power breakdown failed: {error}", file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
