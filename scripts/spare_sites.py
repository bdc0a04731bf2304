#!/usr/bin/env python3
"""Give each spare-cell cluster a row position near its point of a staggered lattice over the core."""

import argparse
import math
import sys
from pathlib import Path

import numpy


def read_input(path):
    rows, macros, fixed, registers = [], [], [], []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "row":
            rows.append((*(float(value) for value in words[1:5]), words[5]))
        elif words[0] == "macro":
            macros.append(tuple(float(value) for value in words[1:5]))
        elif words[0] in ("fixed", "register"):
            fixed.append(tuple(float(value) for value in words[1:5]))
            if words[0] == "register":
                registers.append(fixed[-1])
    return rows, macros, fixed, registers


def read_geometry(path):
    core = site = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "core":
            core = tuple(float(value) for value in words[1:5])
        elif words and words[0] == "site":
            site = float(words[1])
    return core, site


def lattice(core, pitch_x, pitch_y):
    """Points row by row from the south-west, every other row shifted by half a pitch, and each row closed by
    a point a quarter pitch from an edge that its own points leave farther than that."""
    x0, y0, x1, y1 = core
    points = []
    count_y = math.ceil((y1 - y0) / pitch_y)
    offset_y = y0 + ((y1 - y0) - (count_y - 1) * pitch_y) / 2
    for row in range(count_y):
        y = offset_y + row * pitch_y
        xs = list(numpy.arange(x0 + pitch_x / 4 + (pitch_x / 2 if row % 2 else 0.0), x1, pitch_x))
        if xs[0] - x0 > pitch_x / 4 + 1e-6:
            xs.insert(0, x0 + pitch_x / 4)
        if x1 - xs[-1] > pitch_x / 4 + 1e-6:
            xs.append(x1 - pitch_x / 4)
        points.extend((float(x), y) for x in xs)
    return points


def row_obstacles(rows, obstacles):
    """For each row, the x extents of the obstacles that cross it."""
    crossing = {}
    for index, (x0, y0, x1, y1, _) in enumerate(rows):
        crossing[index] = [(b[0], b[2]) for b in obstacles
                           if b[1] < y1 - 1e-6 and b[3] > y0 + 1e-6 and b[0] < x1 and b[2] > x0]
    return crossing


def free_pieces(row, crossing):
    """Stretches of a row that no obstacle covers."""
    x0, y0, x1, y1, _ = row
    pieces = []
    start = x0
    for low, high in sorted(crossing):
        if low > start:
            pieces.append((start, low))
        start = max(start, high)
    if start < x1:
        pieces.append((start, x1))
    return pieces


def place(point, rows, crossing, width, site, reach):
    """The row position of least Manhattan distance from the cluster's centre to the point."""
    x, y = point
    best = None
    for index, row in enumerate(rows):
        x0, y0, x1, y1, orient = row
        dy = abs((y0 + y1) / 2 - y)
        if dy >= reach or (best and dy >= best[0]):
            continue
        for low, high in free_pieces(row, crossing[index]):
            first = x0 + math.ceil((low - x0) / site - 1e-6) * site
            last = x0 + math.floor((high - width - x0) / site + 1e-6) * site
            if last < first - 1e-6:
                continue
            left = x0 + round((x - width / 2 - x0) / site) * site
            left = min(max(left, first), last)
            cost = dy + abs(left + width / 2 - x)
            if best is None or cost < best[0]:
                best = (cost, round(left, 3), index)
    return best


def register_places(rows, crossing, site, register_width, registers):
    """Centres of the sites where a register can stand, and of the registers already fixed."""
    xs, ys = [], []
    for index, row in enumerate(rows):
        centre = (row[1] + row[3]) / 2
        for low, high in free_pieces(row, crossing[index]):
            if high - low < register_width - 1e-6:
                continue
            for x in numpy.arange(low + site / 2, high, site):
                xs.append(x)
                ys.append(centre)
    for x0, y0, x1, y1 in registers:
        xs.append((x0 + x1) / 2)
        ys.append((y0 + y1) / 2)
    return numpy.array(xs), numpy.array(ys)


def farthest_place(places, centres):
    """The largest Manhattan distance from a register place to its nearest cluster."""
    points_x, points_y = places
    nearest = numpy.full(points_x.shape, numpy.inf)
    for cx, cy in centres:
        nearest = numpy.minimum(nearest, numpy.abs(points_x - cx) + numpy.abs(points_y - cy))
    worst = int(numpy.argmax(nearest))
    return nearest[worst], points_x[worst], points_y[worst]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", type=Path, required=True)
    parser.add_argument("--geometry", type=Path, required=True)
    parser.add_argument("--width", type=float, required=True, help="cluster width in um")
    parser.add_argument("--pitch-x", type=float, required=True)
    parser.add_argument("--pitch-y", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True, help="farthest standard-cell site from a cluster, um")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--register-width", type=float, required=True, help="narrowest register cell in um")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--clusters", type=Path, required=True)
    arguments = parser.parse_args()

    rows, macros, fixed, registers = read_input(arguments.input)
    core, site = read_geometry(arguments.geometry)
    width = arguments.width
    obstacles = [(b[0] - arguments.halo, b[1] - arguments.halo, b[2] + arguments.halo, b[3] + arguments.halo)
                 for b in macros] + list(fixed)

    # a point on a RAM moves to the nearest row piece that holds the cluster, or is dropped if that is
    # farther than half the lattice's row pitch
    crossing = row_obstacles(rows, obstacles)
    places = register_places(rows, crossing, site, arguments.register_width, registers)
    placed = []
    for point in lattice(core, arguments.pitch_x, arguments.pitch_y):
        best = place(point, rows, crossing, width, site, arguments.pitch_y / 2)
        if best is None:
            continue
        _, left, index = best
        crossing[index].append((left, left + width))
        x0, y0, x1, y1, orient = rows[index]
        placed.append((point, left, y0, orient, (y0 + y1) / 2))

    # a place for a register that the lattice leaves beyond the reach, beside a RAM mostly, gets a cluster of
    # its own, nearest first to the worst place
    lattice_count = len(placed)
    while True:
        centres = [(left + width / 2, centre) for _, left, _, _, centre in placed]
        farthest, at_x, at_y = farthest_place(places, centres)
        if farthest <= arguments.reach:
            break
        best = place((at_x, at_y), rows, crossing, width, site, arguments.reach)
        if best is None or len(placed) > 2 * lattice_count:
            sys.exit(f"spare clusters: a register can stand {farthest:.2f} um from the nearest cluster, at "
                     f"({at_x:.2f}, {at_y:.2f}), and no cluster fits within {arguments.reach} um of it")
        _, left, index = best
        crossing[index].append((left, left + width))
        x0, y0, x1, y1, orient = rows[index]
        placed.append(((at_x, at_y), left, y0, orient, (y0 + y1) / 2))

    print(f"spare clusters: {lattice_count} on a {arguments.pitch_x:g} x {arguments.pitch_y:g} um staggered lattice "
          f"and {len(placed) - lattice_count} added beside the macros, farthest place for a register "
          f"{farthest:.2f} um from a cluster, at ({at_x:.2f}, {at_y:.2f})")

    sites = ["# generated by scripts/spare_sites.py from the floorplan and the fixed cells",
             "# cluster, lower-left corner x and y of its first cell in um, orientation"]
    clusters = ["# generated by scripts/spare_sites.py: the lattice point of each spare-cell cluster in um"]
    for index, ((x, y), left, row_y, orient, _) in enumerate(placed):
        sites.append(f"c{index:03d} {left:.3f} {row_y:.3f} {orient}")
        clusters.append(f"cluster c{index:03d} {x:.3f} {y:.3f}")
    arguments.output.write_text("\n".join(sites) + "\n")
    arguments.clusters.write_text("\n".join(clusters) + "\n")


if __name__ == "__main__":
    main()
