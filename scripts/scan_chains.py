#!/usr/bin/env python3
"""Listing of the scan chains of a gate netlist, each flop in shift order with its inversion."""

import argparse
import glob
import os
import sys

from scan_sim import BUFFER, CHAINS, CORE_CHAINS, INVERTER, output_pins, read_netlist, trace_chain


def inversion_to(net, instances, drivers):
    """Inversion from the net's source, a port or a flop output, through buffers and inverters."""
    inverted = 0
    while net in drivers:
        cell, pins = instances[drivers[net][0]]
        if INVERTER.match(cell):
            inverted ^= 1
        elif not BUFFER.match(cell):
            break
        net = pins.get("A", "")
    return inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell"))
    args = parser.parse_args()

    cell_models = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    cell_models += glob.glob(os.path.join(args.cells, "empty.v"))
    if not cell_models:
        sys.exit(f"scan chains: no cell models in {args.cells}")
    outputs = output_pins(cell_models + ["sim/fakeram_256x128.sv", "sim/fakeregfile_128x64.sv"])
    instances, drivers, _ports = read_netlist(args.netlist, outputs)

    # A flop holds the complement of the bit applied at scan_in when its inversion is 1. Each
    # flop's QN output inverts once more on the way to the next one.
    lines = ["# chain scan_in scan_out clock length inverted_at_scan_out",
             "# position flop inversion, in shift order from scan_in"]
    for index in range(CHAINS):
        flops, inverted, error = trace_chain(index, instances, drivers)
        if error:
            sys.exit(f"scan chains: {error}")
        clock = "clk_core" if index < CORE_CHAINS else "clk_fabric"
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {clock} {len(flops)} {inverted}")
        held = 0
        for position, flop in enumerate(flops):
            held ^= inversion_to(instances[flop][1]["SI"], instances, drivers)
            lines.append(f"{position} {flop} {held}")
            held ^= 1
        if held ^ inversion_to(f"scan_out[{index}]", instances, drivers) != inverted:
            sys.exit(f"scan chains: chain {index} inversion does not add up")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan chains: {CHAINS} chains written to {args.out}")


if __name__ == "__main__":
    main()
