#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output is unknown after reset."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM_RESET", ""))
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of those of design.json")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not args.simulator:
        print("RESET FAIL no simulator command (SIM_RESET)")
        sys.exit(1)
    rtl = args.rtl or json.load(open("design.json"))["files"]
    models = sorted(glob.glob("sim/*.sv"))
    sources = models + rtl + ["tb/reset_x_tb.sv"]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing or not models:
        print(f"RESET FAIL missing sources: {' '.join(missing) or 'sim/*.sv'}")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    log_path = os.path.join(args.out, "reset_sim.log")
    status = None
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.simulator) + ["-f", file_list], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"timed out after {args.timeout} s\n")
        except OSError as error:
            log.write(f"simulator did not start: {error}\n")
    lines = open(log_path).read().splitlines()
    for line in lines[-30:]:
        print(line)

    passed = status == 0 and any(line.strip() == "RESET PASS" for line in lines)
    print("reset simulation:", "PASS" if passed else f"FAIL (exit {status}, see {log_path})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
