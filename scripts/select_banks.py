#!/usr/bin/env python3
"""Register banks that take a clock gate on their load condition."""

import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ("clk_core", "clk_fabric")
RESET_PORTS = ("rst_core_n", "rst_fabric_n")
RESET_SYNCHRONIZERS = ("u_core_reset.", "u_fabric_reset.")
TEST_MODE = "test_mode"
DATA_PIN = "D"
MIN_FLOPS = 8
MAX_CHANGE_RATE = 0.10
# About 50 ps of slack on the load condition, taken with 10 ps in hand, because the gate is
# clocked ahead of its bank and the D slack can be the load condition's own.
MIN_SLACK_PS = 60.0
# the layout's spare flops are in the power table but not in the synthesized netlist
SPARE = re.compile(r"spare_c\d+_\w+$")

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|pg_pin|ff|latch|memory|statetable)\s*\(\s*"?([^")]*?)"?\s*\)'
    r'|\b(direction|clock|clock_gating_integrated_cell|function)\s*:\s*"?([^";]*)')
OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "(": "(", ")": ")", "0": "0", "1": "1"}
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^[ \t]*(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", re.M)
CONSTANT = re.compile(r"\d*'[bB]([01])")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
BANK = re.compile(r"(.*?)(?:\[\d+\])?(?:\$_\w+)?")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")


# cell library

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(read_text(path)):
            group, argument, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(argument, {"directions": {}, "functions": {}, "clock": None,
                                                   "register": False, "sequential": False})
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument
            elif group == "pg_pin":
                pin = None
            elif group:
                cell["sequential"] = True
                cell["register"] |= group == "ff"
            elif attribute == "clock_gating_integrated_cell":
                cell["sequential"] = True
            elif pin is None:
                continue
            elif attribute == "direction":
                cell["directions"].setdefault(pin, value.strip())
            elif attribute == "function":
                cell["functions"][pin] = value.strip()
            elif attribute == "clock" and value.strip() == "true":
                cell["sequential"] = True
                cell["clock"] = pin
        if cell is None:
            raise InputError(f"no cells in {path}")
    return cells


def compile_function(cell_name, text, inputs):
    python = []
    for token in re.findall(r"[A-Za-z_]\w*|\S", text):
        if token in inputs:
            python.append(f"v[{inputs.index(token)}]")
        elif token in OPERATORS:
            python.append(OPERATORS[token])
        else:
            raise InputError(f"cell {cell_name}: cannot read function {text!r}")
    return eval("lambda v: (" + " ".join(python) + ") & 1")


def evaluate(function, values):
    unknown = [index for index, value in enumerate(values) if value is None]
    results = set()
    for guess in itertools.product((0, 1), repeat=len(unknown)):
        trial = list(values)
        for index, bit in zip(unknown, guess):
            trial[index] = bit
        results.add(function(trial))
        if len(results) > 1:
            return None
    return results.pop()


# netlist

def read_netlist(path, library):
    text = read_text(path)
    ports = set()
    for direction, high, low, names in DECLARATION.findall(text):
        for name in (name.strip() for name in names.split(",")):
            if direction == "input" and high:
                bits = sorted((int(high), int(low)))
                ports.update(f"{name}[{bit}]" for bit in range(bits[0], bits[1] + 1))
            elif direction == "input":
                ports.add(name)

    instances = {}
    for cell_name, name, body in INSTANCE.findall(text):
        if cell_name == "module":
            continue
        cell = library.get(cell_name)
        if cell is None:
            raise InputError(f"no pin directions for cell {cell_name} ({name})")
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            if pin not in cell["directions"]:
                raise InputError(f"no direction for pin {pin} of cell {cell_name} ({name})")
            pins[pin] = [net.strip().lstrip("\\").strip() for net in expression.strip().strip("{}").split(",")]
        instances[name.lstrip("\\")] = (cell_name, pins)
    if not instances:
        raise InputError(f"no cell instances in {path}")
    return ports, instances


# sign-off data

def read_activity(path):
    activity = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        # the lines after the data apply it in the power tool
        if line.startswith("foreach"):
            break
        if not line.strip():
            continue
        match = ACTIVITY.fullmatch(line)
        if not match:
            raise InputError(f"{path}:{line_number}: cannot parse {line!r}")
        where = f"{path}:{line_number}"
        activity[match.group(1).replace("\\", "")] = (number(match.group(2), where), number(match.group(3), where))
    for clock in CLOCKS:
        if clock not in activity:
            raise InputError(f"{path}: no activity of port {clock}")
    return activity


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputError(f"{path}: header is not {' '.join(POWER_HEADER)}")
    power = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER):
            raise InputError(f"{path}:{line_number}: cannot parse {line!r}")
        power[fields[0]] = (fields[1], number(fields[5], f"{path}:{line_number}"))
    return power


def read_setup_slack(path):
    slack = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        if len(fields) != 7 or "/" not in fields[5]:
            raise InputError(f"{path}:{line_number}: cannot parse {line!r}")
        instance, pin = fields[5].rsplit("/", 1)
        if pin == DATA_PIN:
            value = 1000.0 * number(fields[4], f"{path}:{line_number}")
            slack[instance] = min(value, slack.get(instance, value))
    if not slack:
        raise InputError(f"{path}: no setup slack at a {DATA_PIN} pin")
    return slack


# cone analysis

def analyse(ports, instances, library):
    driver = {}
    for name, (cell_name, pins) in instances.items():
        for pin, nets in pins.items():
            if library[cell_name]["directions"][pin] == "output":
                for net in nets:
                    driver[net] = name

    def logic(name):
        return name is not None and not library[instances[name][0]]["sequential"]

    # A register takes a reset when its D is a constant while reset is asserted. A path from reset
    # alone is not enough, because reset also reaches load enables (a held word loaded on "raise and
    # not reset"). Reset is asserted at the ports in test mode, where it bypasses the synchronizers.
    reaches = {}
    values = {}
    for net in ports:
        reaches[net] = net in RESET_PORTS
        values[net] = 0 if net in RESET_PORTS else 1 if net == TEST_MODE else None
    for net, name in driver.items():
        if not logic(name):
            reaches[net] = name.startswith(RESET_SYNCHRONIZERS)
            values[net] = None

    waiting = {}
    users = defaultdict(list)
    ready = []
    for name, (cell_name, pins) in instances.items():
        if not logic(name):
            continue
        inputs = {net for pin, nets in pins.items() if library[cell_name]["directions"][pin] == "input"
                  for net in nets if logic(driver.get(net))}
        waiting[name] = len(inputs)
        for net in inputs:
            users[net].append(name)
        if not inputs:
            ready.append(name)

    functions = {}
    while ready:
        name = ready.pop()
        cell_name, pins = instances[name]
        cell = library[cell_name]
        inputs = sorted(pin for pin in pins if cell["directions"][pin] == "input")
        nets = [pins[pin][0] for pin in inputs]
        known = [CONSTANT.fullmatch(net) for net in nets]
        levels = [int(match.group(1)) if match else values.get(net) for match, net in zip(known, nets)]
        reached = any(reaches.get(net, False) for net in nets)
        for pin, outputs in pins.items():
            if cell["directions"][pin] != "output":
                continue
            if pin not in cell["functions"]:
                raise InputError(f"no function for pin {pin} of cell {cell_name}")
            key = (cell_name, pin, tuple(inputs))
            if key not in functions:
                functions[key] = compile_function(cell_name, cell["functions"][pin], inputs)
            for net in outputs:
                reaches[net] = reached
                values[net] = evaluate(functions[key], levels)
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
    loop = [name for name, count in waiting.items() if count > 0]
    if loop:
        raise InputError(f"combinational loop through {len(loop)} cells, for example {loop[0]}")

    def takes_reset(net):
        return reaches.get(net, False) and values.get(net) is not None

    def loads_own_output(register, net):
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name = driver.get(net)
            if name == register:
                return True
            if logic(name):
                cell_name, pins = instances[name]
                stack.extend(net for pin, nets in pins.items()
                             if library[cell_name]["directions"][pin] == "input" for net in nets)
        return False

    return takes_reset, loads_own_output


# selection

def bank_of(register):
    return BANK.fullmatch(register).group(1)


def select(arguments):
    signoff = Path(arguments.signoff)
    library = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist, library)
    activity = read_activity(signoff / "activity" / "activity.tcl")
    power = read_power(signoff / "power" / "instances.tsv")
    slack = read_setup_slack(signoff / "timing" / "func" / "SS" / "sta.tsv")
    takes_reset, loads_own_output = analyse(ports, instances, library)

    registers = {name: pins for name, (cell_name, pins) in instances.items() if library[cell_name]["register"]}
    if not registers:
        raise InputError(f"no registers in {arguments.netlist}")
    for name, (cell_name, _) in power.items():
        if library.get(cell_name, {}).get("register") and name not in registers and not SPARE.match(name):
            raise InputError(f"register {name} of the power table is not in {arguments.netlist}")

    clock_density = {clock: activity[clock][0] for clock in CLOCKS}
    banks = defaultdict(list)
    for name, pins in registers.items():
        cell = library[instances[name][0]]
        if name not in power:
            raise InputError(f"register {name} is not in the power table")
        for pin in (cell["clock"], DATA_PIN):
            if f"{name}.{pin}" not in activity:
                raise InputError(f"no activity on {name}.{pin}")
        density = activity[f"{name}.{cell['clock']}"][0]
        clock = next((clock for clock, value in clock_density.items() if value == density), None)
        rate = activity[f"{name}.{DATA_PIN}"][0] / (clock_density[clock] / 2) if clock else None
        banks[bank_of(name)].append((name, pins[DATA_PIN][0], clock, rate))

    listed = []
    others = defaultdict(lambda: [0, 0])
    for bank, flops in sorted(banks.items()):
        clocks = {clock for _, _, clock, _ in flops}
        if len(flops) < MIN_FLOPS:
            excluded = "fewer than 8 flops"
        elif None in clocks:
            excluded = "gated clock"
        elif max(rate for _, _, _, rate in flops) >= MAX_CHANGE_RATE:
            excluded = "D too busy"
        else:
            excluded = None
        if excluded:
            others[excluded][0] += 1
            others[excluded][1] += len(flops)
            continue

        missing = [name for name, _, _, _ in flops if name not in slack]
        if missing:
            raise InputError(f"no setup slack at {missing[0]}/{DATA_PIN}")
        worst = min(slack[name] for name, _, _, _ in flops)
        reasons = []
        if not all(takes_reset(net) for _, net, _, _ in flops):
            reasons.append("no reset")
        if not all(loads_own_output(name, net) for name, net, _, _ in flops):
            reasons.append("no load condition")
        if worst < MIN_SLACK_PS:
            reasons.append(f"D slack under {MIN_SLACK_PS:.0f} ps")
        milliwatts = 1000.0 * sum(power[name][1] for name, _, _, _ in flops)
        rate = max(rate for _, _, _, rate in flops)
        listed.append((bank, len(flops), "/".join(sorted(clocks)), rate, milliwatts, worst, reasons))

    gated = sorted((row for row in listed if not row[6]), key=lambda row: -row[4])
    left = sorted((row for row in listed if row[6]), key=lambda row: -row[4])
    lines = [
        f"register banks for clock gating, {arguments.netlist}, activity and power of {signoff}",
        f"candidates: at least {MIN_FLOPS} flops on an ungated clock, D changing in under "
        f"{100 * MAX_CHANGE_RATE:.0f}% of cycles",
        "The D slack is the worst SS setup slack at the bank's D pins. It bounds the slack of the "
        "load condition from below.",
        "",
        f"{'bank':<48} {'flops':>5}  {'clock':<10} {'D change':>8} {'power mW':>9} {'D slack ps':>10}  verdict  reason",
    ]
    for bank, flops, clock, rate, milliwatts, worst, reasons in gated + left:
        verdict = "LEAVE" if reasons else "GATE"
        reason = ", ".join(reasons) or "reset and load condition"
        lines.append(f"{bank:<48} {flops:>5}  {clock:<10} {100 * rate:>7.2f}% {milliwatts:>9.4f} {worst:>10.1f}  "
                     f"{verdict:<7}  {reason}")
    lines += ["", "other banks left out"]
    for reason in ("fewer than 8 flops", "gated clock", "D too busy"):
        lines.append(f"  {reason:<20} {others[reason][0]:>5} banks {others[reason][1]:>6} flops")
    lines += ["", f"gated {len(gated)} banks, {sum(row[1] for row in gated)} flops, "
              f"{sum(row[4] for row in gated):.4f} mW"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+", help="Liberty files of the cells and macros")
    arguments = parser.parse_args()
    try:
        listing = select(arguments)
    except InputError as error:
        print(f"bank selection failed: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(listing)
    sys.stdout.write(listing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
