#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist through every chain."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CORE_CHAINS = 16
CHAINS = CORE_CHAINS + 1
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUFx|HB\dxp|CKBUF|assign$)")
INVERTER = re.compile(r"(INVx|CKINV)")
SYNCHRONIZER_STAGE = re.compile(r"\.u_stage[12]$")
SPARE_FLOP = re.compile(r"^spare_c\d+_dff\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def output_pins(model_files):
    """Output pin names of every cell and macro, from the simulation models."""
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", module.group(2)):
                words = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", declaration.group(1))
                names.update(word for word in re.split(r"[\s,]+", words) if word)
            outputs[module.group(1)] = names
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        fail(f"no module in {path}")
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), clean(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
        model = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if model not in outputs:
            fail(f"no simulation model for cell {cell} of {name}")
        for pin, net in pins.items():
            if pin in outputs[model] and net:
                drivers[net] = (name, pin)
    # a port wired straight to a net acts as a buffer
    for index, (target, source) in enumerate(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)):
        name = f"assign {index}"
        instances[name] = ("assign", {"A": clean(source), "Y": clean(target)})
        drivers[clean(target)] = (name, "Y")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for port in names.split(","):
            ports[port.strip()] = (kind, width)
    return instances, drivers, ports


def clock_port(instances, drivers, ports, net):
    """Follow a clock pin back through buffers, inverters and clock gates to a port."""
    for _ in range(64):
        if net in ports:
            return net
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        cell, pins = instances[name]
        net = pins.get("CLK", pins.get("A"))
        if net is None:
            return None
    return None


def trace_chain(index, instances, drivers):
    """Walk from scan_out back to scan_in, giving the flops in shift order and the inversion."""
    net = f"scan_out[{index}]"
    flops = []
    inverted = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen:
            return None, 0, f"chain {index} loops at net {net}"
        seen.add(net)
        if net.startswith("scan_in["):
            return None, 0, f"chain {index} begins at {net}"
        if net not in drivers:
            return None, 0, f"chain {index} net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inverted ^= 1
            net = pins.get("SI", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inverted ^= 1
            net = pins.get("A", "")
        else:
            return None, 0, f"chain {index} passes through {cell} {name} pin {pin}"
    flops.reverse()
    return flops, inverted, None


def read_taken(path):
    """Instances that a metal-only change took from the spares, by its record."""
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the change record {path}: {error}")
    taken = set()
    renamed = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "taken" and len(words) >= 5:
            taken.add(words[2].replace("\\", ""))
        elif words[0] == "renamed" and len(words) == 3:
            renamed[words[1].replace("\\", "")] = words[2].replace("\\", "")
        elif not (words[0] == "rewired" and len(words) == 5 or words[0] in ("net", "branch") and len(words) == 2):
            fail(f"{path} line {number} not understood: {line.strip()}")
    # a taken flop that became a register of the change carries that register's name
    return {renamed.get(name, name) for name in taken}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM_SCAN", ""))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--eco-record", default=os.environ.get("ECO_RECORD") or None)
    args = parser.parse_args()

    if not args.simulator:
        fail("no simulator command (SIM_SCAN)")
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} not found")

    # the kit ships behavioural models for RVT cells alone, and every Vt flavour has the same function
    cell_models = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    cell_models += glob.glob(os.path.join(args.cells, "empty.v"))
    if len(cell_models) < 2:
        fail(f"no cell models in {args.cells}")
    macro_models = ["sim/fakeram_256x128.sv", "sim/fakeregfile_128x64.sv"]
    outputs = output_pins(cell_models + macro_models)

    # chains in the netlist
    instances, drivers, ports = read_netlist(args.netlist, outputs)
    for port in ("scan_in", "scan_out"):
        if ports.get(port, (None, None))[1] != f"[{CHAINS - 1}:0]":
            fail(f"{port} is not a port of {CHAINS} bits")

    errors = []
    expected = {}
    on_chain = {}
    for index in range(CHAINS):
        flops, inverted, error = trace_chain(index, instances, drivers)
        if error:
            errors.append(error)
            continue
        expected[index] = (len(flops), inverted)
        want = "clk_core" if index < CORE_CHAINS else "clk_fabric"
        for flop in flops:
            if flop in on_chain:
                errors.append(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
            clock = clock_port(instances, drivers, ports, instances[flop][1].get("CLK", ""))
            if clock != want:
                errors.append(f"chain {index} flop {flop} is clocked from {clock}, not {want}")
        print(f"netlist chain {index:2d} on {want}: {len(flops)} flops, "
              f"{'inverting' if inverted else 'not inverting'}")

    scan_flops = [name for name, (cell, _pins) in instances.items() if SCAN_FLOP.match(cell)]
    for name in scan_flops:
        if name not in on_chain:
            errors.append(f"scan flop {name} is on no chain")
    # a spare flop stays off the chains with its clock on a tie cell, or once a metal-only change took it
    record = os.path.basename(args.eco_record) if args.eco_record else None
    taken = read_taken(args.eco_record) if record else set()
    for name in sorted(taken - set(instances)):
        errors.append(f"{record} takes {name}, which the netlist does not have")
    spare_flops = []
    taken_flops = []
    for name, (cell, pins) in instances.items():
        if not re.match(r"(DFF|DHL|DLL)", cell) or SYNCHRONIZER_STAGE.search(name):
            continue
        driver = drivers.get(pins.get("CLK", ""), ("", ""))[0]
        if SPARE_FLOP.match(name) and re.match(r"TIELO", instances.get(driver, ("", {}))[0]):
            spare_flops.append(name)
        elif name in taken:
            taken_flops.append(name)
        else:
            errors.append(f"{name} is a register outside the chains, not a synchronizer stage and no tied spare"
                          + (f", nor taken in {record}" if record else ""))
    in_use = ""
    if record:
        in_use = f", {len(taken_flops)} taken spare flop{'' if len(taken_flops) == 1 else 's'}"
    print(f"netlist: {len(scan_flops)} scan flops, {len(on_chain)} on the chains, {len(spare_flops)} spare flops "
          f"with a tied clock off them{in_use}")

    # simulation copy with the kit's model names
    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, "netlist.v")
    with open(args.netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(L|SL|SRAM)\b", "_ASAP7_75t_R", line))

    longest = max([length for length, _ in expected.values()] + [512])
    plusargs = [f"+max_length={16 * ((2 * longest + 15) // 16)}"]
    for index, (length, inverted) in expected.items():
        plusargs += [f"+length_{index}={length}", f"+inverted_{index}={inverted}"]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(cell_models + macro_models + [copy, "tb/scan_shift_tb.sv"] + plusargs) + "\n")

    log_path = os.path.join(args.out, "scan_sim.log")
    command = shlex.split(args.simulator) + ["-f", file_list]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            fail(f"simulator did not start: {error}")
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN")):
            print(line)

    if status is None:
        errors.append(f"simulation timed out after {args.timeout} s")
    elif status != 0:
        errors.append(f"simulation exited with {status}, see {log_path}")
    if not any(line.strip() == "SCAN PASS" for line in lines):
        errors.append(f"simulation did not report SCAN PASS, see {log_path}")

    for error in errors[:20]:
        print(f"error: {error}")
    if len(errors) > 20:
        print(f"error: {len(errors) - 20} more")
    print("scan shift simulation:", "FAIL" if errors else "PASS")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
