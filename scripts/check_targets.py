#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure."""

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 0.32
ASPECT_TARGET = 2.0
ASPECT_TOLERANCE = 0.05
UTILIZATION_TARGET = 0.54
UTILIZATION_TOLERANCE = 0.005
LATENCY_LIMIT = 24
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def netlist_cells(path):
    cells = [match.group(1) for match in INSTANCE.finditer(read(path))
             if match.group(1) not in ("module", "input", "output", "wire", "assign", "inout")]
    if not cells:
        raise Unreadable(f"no cell instances in {path}")
    return cells


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def check_slvt(netlist):
    cells = [cell for cell in netlist_cells(netlist) if "_ASAP7_75t_" in cell and not PHYSICAL_CELLS.match(cell)]
    if not cells:
        raise Unreadable(f"no standard cells in {netlist}")
    slvt = sum(1 for cell in cells if cell.endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells)
    return share <= SLVT_LIMIT, f"slvt_share {100 * share:.1f}% ({slvt} of {len(cells)} cells, limit {100 * SLVT_LIMIT:.0f}%)"


def core_box(def_path):
    text = read(def_path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x = (int(match.group(index)) for index in (2, 3, 4, 5, 6))
        rows.append((x, y, x + count_x * step_x, y))
    if not units or not die or not rows:
        raise Unreadable(f"no units, die area or rows in {def_path}")
    scale = float(units.group(1))
    row_ys = sorted({row[1] for row in rows})
    if len(row_ys) < 2:
        raise Unreadable(f"fewer than two rows in {def_path}")
    site_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    box = (min(row[0] for row in rows), row_ys[0], max(row[2] for row in rows), row_ys[-1] + site_height)
    die_box = tuple(int(die.group(index)) for index in range(1, 5))
    if not (die_box[0] <= box[0] and die_box[1] <= box[1] and box[2] <= die_box[2] and box[3] <= die_box[3]):
        raise Unreadable(f"rows of {def_path} reach outside the die area")
    return tuple(value / scale for value in box)


def check_outline(def_path):
    x0, y0, x1, y1 = core_box(def_path)
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    passed = width > height and abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE * ASPECT_TARGET
    edge = "north" if width > height else "west"
    return passed, (f"core_outline {width:.3f} x {height:.3f} um, {aspect:.3f}:1, long edge {edge} "
                    f"(target {ASPECT_TARGET:.0f}:1 within {100 * ASPECT_TOLERANCE:.0f}%, long edge north)")


def check_utilization(def_path, synth_netlist, lefs):
    x0, y0, x1, y1 = core_box(def_path)
    sizes = lef_sizes(lefs)
    cell_area = 0.0
    macro_area = 0.0
    for cell in netlist_cells(synth_netlist):
        if cell not in sizes:
            raise Unreadable(f"no LEF size for {cell}")
        if "_ASAP7_75t_" in cell:
            cell_area += sizes[cell]
        else:
            macro_area += sizes[cell]
    utilization = (cell_area + macro_area) / ((x1 - x0) * (y1 - y0))
    passed = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    return passed, (f"start_utilization {100 * utilization:.2f}% ({cell_area:.1f} um2 of cells and "
                    f"{macro_area:.1f} um2 of RAMs in {(x1 - x0) * (y1 - y0):.1f} um2, target "
                    f"{100 * UTILIZATION_TARGET:.0f}% within {100 * UTILIZATION_TOLERANCE:.1f} points)")


def check_latency(bench_dir):
    logs = sorted(glob.glob(os.path.join(bench_dir, "*.log")))
    if not logs:
        raise Unreadable(f"no bench logs in {bench_dir}")
    figures = []
    for path in logs:
        for match in re.finditer(r"^FIGURE template_latency_max (\S+)\s*$", read(path), re.M):
            try:
                figures.append((int(match.group(1)), os.path.basename(path)))
            except ValueError:
                raise Unreadable(f"unparsed latency figure '{match.group(1)}' in {path}")
    if not figures:
        raise Unreadable(f"no bench log in {bench_dir} reports template_latency_max")
    worst, source = max(figures)
    return worst <= LATENCY_LIMIT, (f"template_latency {worst} cycles, largest of {len(figures)} runs "
                                   f"({source}, limit {LATENCY_LIMIT})")


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/osmanthus_mhp")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(build_dir, "8_dpl.v"), help="netlist for the SLVT share")
    parser.add_argument("--synth", default=os.path.join(build_dir, "1_synth.v"))
    parser.add_argument("--floorplan", default=os.path.join(build_dir, "2_floorplan.def"))
    parser.add_argument("--bench", default=os.path.join(build_dir, "bench"), help="folder of the bench logs")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()
    lefs = args.lef if args.lef is not None else (
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
        + [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeregfile_128x64.lef")])

    checks = [
        ("slvt_share", lambda: check_slvt(args.netlist)),
        ("core_outline", lambda: check_outline(args.floorplan)),
        ("start_utilization", lambda: check_utilization(args.floorplan, args.synth, lefs)),
        ("template_latency", lambda: check_latency(args.bench)),
    ]
    failed = 0
    for name, check in checks:
        try:
            passed, text = check()
        except Unreadable as error:
            passed, text = False, f"{name} not measured: {error}"
        print(("PASS " if passed else "FAIL ") + text)
        failed += not passed
    print(f"{len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
