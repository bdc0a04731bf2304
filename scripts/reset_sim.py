#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output is unknown after reset, and the rules on
pipeline valids and clock gates hold around every reset, with no traffic and in mid-traffic."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

# runs of the main testbench that reset in mid-traffic: name, plusargs, random start, resets in traffic
TRAFFIC_RUNS = [
    ("core_reset", ["+test=core_reset"], False, {"core": 1}),
    ("fabric_reset", ["+test=fabric_reset"], False, {"fabric": 1}),
    ("reset_min", ["+test=reset_min"], False, {"core": 1, "fabric": 1}),
    ("reset_min_random", ["+test=reset_min"], True, {"core": 1, "fabric": 1}),
]

FAULT = re.compile(r"\d+\.\d+ ns \S+: ")
SUMMARY = re.compile(r"reset rules: (\d+) clock gates \((\d+) in the register file\), (\d+) core resets \((\d+) in traffic\), "
                     r"(\d+) fabric resets \((\d+) in traffic\), (\d+) stream transfers, (\d+) quiet core cycles "
                     r"\((\d+) in the register file\), (\d+) faults$")


def simulate(command, file_list, extra, log_path, timeout):
    status = None
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command + ["-f", file_list] + extra, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"timed out after {timeout} s\n")
        except OSError as error:
            log.write(f"simulator did not start: {error}\n")
    return status, open(log_path).read().splitlines()


def write_file_list(out, name, sources):
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"RESET FAIL missing sources: {' '.join(missing)}")
        sys.exit(1)
    path = os.path.join(out, name)
    with open(path, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    return path


def reset_x(args, models, rtl):
    file_list = write_file_list(args.out, "files.f", models + rtl + [os.path.join(args.tb_dir, "reset_rules.sv"),
                                                              os.path.join(args.tb_dir, "reset_x_tb.sv")])
    log_path = os.path.join(args.out, "reset_sim.log")
    status, lines = simulate(shlex.split(args.simulator), file_list, [], log_path, args.timeout)
    for line in lines[-30:]:
        print(line)

    passed = status == 0 and any(line.strip() == "RESET PASS" for line in lines)
    summaries = [SUMMARY.match(line.strip()) for line in lines if line.startswith("reset rules:")]
    if len(summaries) != 1 or summaries[0] is None:
        print("reset simulation: no reset rules summary")
        passed = False
    elif int(summaries[0].group(8)) == 0:
        print("reset simulation: no quiet core cycle judged")
        passed = False
    print("reset simulation:", "PASS" if passed else f"FAIL (exit {status}, see {log_path})")
    return passed


def judge(status, lines, wanted):
    """Reasons why a traffic run fails, none when it passes."""
    reasons = []
    if status != 0:
        reasons.append(f"exit {status}")
    bench = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not bench:
        reasons.append("no BENCH line")
    elif bench[-1] != "BENCH PASS":
        reasons.append(bench[-1])
    summaries = [SUMMARY.match(line.strip()) for line in lines if line.startswith("reset rules:")]
    if len(summaries) != 1 or summaries[0] is None:
        reasons.append("no reset rules summary")
        return reasons, None
    (gates, register_gates, core, core_traffic, fabric, fabric_traffic, transfers, quiet, register_quiet,
     faults) = map(int, summaries[0].groups())
    if gates == 0:
        reasons.append("no clock gate watched")
    if register_gates == 0 or register_gates == gates:
        reasons.append(f"{register_gates} of {gates} gates in the register file")
    if quiet == 0:
        reasons.append("no quiet core cycle judged")
    if faults:
        reasons.append(f"{faults} rule faults")
    if transfers == 0:
        reasons.append("no stream transfer")
    in_traffic = {"core": core_traffic, "fabric": fabric_traffic}
    for domain, least in wanted.items():
        if in_traffic[domain] < least:
            reasons.append(f"{in_traffic[domain]} {domain} resets in traffic")
    return reasons, (gates, core, core_traffic, fabric, fabric_traffic, transfers, quiet, register_quiet, faults)


def traffic(args, models, rtl):
    description = json.load(open(args.design))
    bench = description["bench"]["files"]
    periods = [clock["period_ns"] for clock in description["clocks"] if clock["port"] == "clk_core"]
    if len(periods) != 1:
        print(f"RESET FAIL {args.design} gives no single clk_core period")
        return False
    print(f"reset rules in traffic with clk_core at {1000 * periods[0]:g} ps")
    file_list = write_file_list(args.out, "traffic.f", models + rtl + bench + [os.path.join(args.tb_dir, "reset_rules.sv")])
    command = shlex.split(args.simulator)

    results = []
    for name, plusargs, random_start, wanted in TRAFFIC_RUNS:
        log_path = os.path.join(args.out, f"{name}.log")
        if random_start and not args.random_start:
            results.append((name, ["no random start options (SIM_RANDOM_START)"], None, 0.0))
            continue
        extra = plusargs + [f"+period_ns={periods[0]}"] + (shlex.split(args.random_start) if random_start else [])
        began = time.monotonic()
        status, lines = simulate(command, file_list, extra, log_path, args.timeout)
        seconds = time.monotonic() - began
        reasons, figures = judge(status, lines, wanted)
        if reasons:
            shown = [line for line in lines if FAULT.match(line) or line.startswith(("ERROR", "BENCH"))]
            for line in shown[:20]:
                print(f"{name}: {line}")
        results.append((name, reasons, figures, seconds))

    print(f"{'run':18} {'gates':>5} {'core':>9} {'fabric':>9} {'transfers':>9} {'quiet':>6} {'regs':>6} {'faults':>6} "
          f"{'s':>5}  result")
    for name, reasons, figures, seconds in results:
        if figures:
            gates, core, core_traffic, fabric, fabric_traffic, transfers, quiet, register_quiet, faults = figures
            print(f"{name:18} {gates:5} {core:4} ({core_traffic:2}) {fabric:4} ({fabric_traffic:2}) {transfers:9} "
                  f"{quiet:6} {register_quiet:6} {faults:6} {seconds:5.1f}  "
                  f"{'PASS' if not reasons else 'FAIL: ' + ', '.join(reasons)}")
        else:
            print(f"{name:18} {'':57} {seconds:5.1f}  FAIL: {', '.join(reasons)}")
    passed = all(not reasons for _, reasons, _, _ in results)
    total = sum(seconds for _, _, _, seconds in results)
    print(f"reset rules in traffic: {'PASS' if passed else 'FAIL'} in {total:.1f} s (logs in {args.out})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--traffic", action="store_true",
                        help="run the main testbench's reset runs with the reset rules bound in")
    parser.add_argument("--simulator", help="simulator command (SIM_RESET, or SIM_RESET_TRAFFIC with --traffic)")
    parser.add_argument("--random-start", default=os.environ.get("SIM_RANDOM_START", ""),
                        help="simulator options for a random start state of the design")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of those of the design description")
    parser.add_argument("--design", default="design.json", help="design description with the RTL and the bench")
    parser.add_argument("--tb-dir", default="tb", help="folder of the reset testbench and its rules")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if args.simulator is None:
        args.simulator = os.environ.get("SIM_RESET_TRAFFIC" if args.traffic else "SIM_RESET", "")
    if not args.simulator:
        print(f"RESET FAIL no simulator command ({'SIM_RESET_TRAFFIC' if args.traffic else 'SIM_RESET'})")
        sys.exit(1)
    rtl = args.rtl or json.load(open(args.design))["files"]
    models = sorted(glob.glob("sim/*.sv"))
    if not models:
        print("RESET FAIL missing sources: sim/*.sv")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    passed = traffic(args, models, rtl) if args.traffic else reset_x(args, models, rtl)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
