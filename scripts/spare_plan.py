#!/usr/bin/env python3
"""Places the spare clusters of the spare stage in the free sites of a routed DEF, and writes their places."""

import argparse
import bisect
import collections
import math
import re
import sys
from pathlib import Path

import numpy

from region_area import lef_sizes, section, unescape

RADIUS_UM = 120.0
LIMIT_UM = 150.0
# the cluster mix in placing order, the widest first, with the tie net of its inputs
MIX = [("sg13g2_sdfrbpq_1", 1, "low"), ("sg13g2_mux2_1", 1, "low"), ("sg13g2_xor2_1", 1, "low"),
       ("sg13g2_buf_4", 1, "low"), ("sg13g2_a21oi_1", 1, "high"), ("sg13g2_o21ai_1", 1, "high"),
       ("sg13g2_inv_2", 2, "low"), ("sg13g2_nand2_1", 2, "high"), ("sg13g2_nor2_1", 2, "high"),
       ("sg13g2_tielo", 1, None), ("sg13g2_tiehi", 1, None)]
REGISTER = re.compile(r"sg13g2_(sdf|df|dl[hl])")
# DEF row orientations by the database's names
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), orient, int(count), int(step)) for x, y, orient, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if head and where:
            components.append((unescape(head.group(1)), head.group(2), int(where.group(1)), int(where.group(2))))
    blockages = [tuple(map(int, box)) for box in
                 re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
    return units, rows, components, blockages


class FreeSites:
    """Free intervals of each row, in DEF units."""

    def __init__(self, rows, occupied, site):
        self.site = site
        self.height = None
        self.rows = {}
        for x, y, orient, count, step in rows:
            self.rows[y] = {"orient": orient, "origin": x, "free": [[x, x + count * step]]}
        self.ys = sorted(self.rows)
        self.height = self.ys[1] - self.ys[0]
        for x0, y0, x1, y1 in occupied:
            for y in self.ys[bisect.bisect_left(self.ys, y0 - self.height + 1):bisect.bisect_left(self.ys, y1)]:
                self.take(y, x0, x1)

    def take(self, y, x0, x1):
        kept = []
        for start, end in self.rows[y]["free"]:
            if end <= x0 or start >= x1:
                kept.append([start, end])
                continue
            if start < x0:
                kept.append([start, x0])
            if end > x1:
                kept.append([x1, end])
        self.rows[y]["free"] = kept

    def nearest(self, width, x, y):
        """The free place for a cell of this width whose centre is nearest to (x, y), by Manhattan distance."""
        best = None
        order = sorted(self.ys, key=lambda row: abs(row + self.height / 2 - y))
        for row in order:
            dy = abs(row + self.height / 2 - y)
            if best and dy >= best[0]:
                break
            origin = self.rows[row]["origin"]
            for start, end in self.rows[row]["free"]:
                if end - start < width:
                    continue
                left = x - width / 2
                left = min(max(left, start), end - width)
                left = origin + math.floor((left - origin) / self.site + 0.5) * self.site
                if left < start:
                    left += self.site
                if left + width > end:
                    left -= self.site
                if left < start:
                    continue
                distance = abs(left + width / 2 - x) + dy
                if best is None or distance < best[0]:
                    best = (distance, left, row)
        if best is None:
            sys.exit(f"spare plan: no free place for a cell {width} wide")
        return best[1], best[2], ORIENT[self.rows[best[2]]["orient"]]


def regions(rows):
    """The west column from the short rows, and the channels J, K and L from the bands of full-width rows."""
    shortest = min(x + count * step for x, y, orient, count, step in rows)
    west = min(x for x, *_ in rows)
    ys = sorted(row[1] for row in rows)
    height = ys[1] - ys[0]
    found = [("west", west, ys[0], shortest, ys[-1] + height)]
    bands = []
    for x, y, orient, count, step in sorted(rows, key=lambda row: row[1]):
        if x + count * step == shortest:
            continue
        if bands and bands[-1][3] == y:
            bands[-1][3] = y + height
        else:
            bands.append([shortest, y, x + count * step, y + height])
    if len(bands) != 3:
        sys.exit(f"spare plan: {len(bands)} channels, not J, K and L")
    for name, band in zip("JKL", sorted(bands, key=lambda band: -band[1])):
        found.append((name, *band))
    return found


def lattice(x0, y0, x1, y1, radius):
    """A diamond lattice of this radius clamped into the region, or one line along a region lower than the radius."""
    if y1 - y0 <= radius:
        count = math.ceil((x1 - x0) / (2 * (radius - (y1 - y0) / 2)))
        return [(x0 + (i + 0.5) * (x1 - x0) / count, (y0 + y1) / 2) for i in range(count)]
    points = []
    for j in range(math.ceil((y1 - y0) / radius) + 1):
        y = min(y0 + j * radius, y1)
        for i in range(-1, math.ceil((x1 - x0) / (2 * radius)) + 2):
            point = (min(max(x0 + (j % 2) * radius + 2 * i * radius, x0), x1), y)
            if point not in points:
                points.append(point)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the start database's DEF, fill included")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--output", required=True, help="Tcl file of the clusters' cells and places")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes([Path(arguments.platform) / "lef/sg13g2_stdcell.lef"])
    units, rows, components, blockages = read_layout(arguments.def_file)
    site = rows[0][4]
    occupied = []
    registers = []
    for name, master, x, y in components:
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = (round(size * units) for size in sizes[master])
        occupied.append((x, y, x + width, y + height))
        if REGISTER.match(master):
            registers.append((x + width / 2, y + height / 2))
    free = FreeSites(rows, occupied + blockages, site)
    registers = numpy.array(registers) / units

    clusters = []

    def place_cluster(region, x, y):
        cells = []
        for master, count, tie in MIX:
            width = round(sizes[master][0] * units)
            for number in range(count):
                left, row, orient = free.nearest(width, x, y)
                free.take(row, left, left + width)
                short = master[len("sg13g2_"):] + (f"_{number}" if count > 1 else "")
                cells.append((short, master, left, row, orient, (left + width / 2) / units,
                              (row + free.height / 2) / units))
        clusters.append((region, x / units, y / units, cells))

    def reach(cluster_cells):
        points = numpy.array([(cell[5], cell[6]) for cell in cluster_cells])
        return numpy.abs(registers[:, None, :] - points[None, :, :]).sum(axis=2).max(axis=1)

    for name, x0, y0, x1, y1 in regions(rows):
        for x, y in lattice(x0, y0, x1, y1, RADIUS_UM * units):
            place_cluster(name, x, y)
    lattice_count = len(clusters)
    best = numpy.full(len(registers), numpy.inf)
    for cluster in clusters:
        best = numpy.minimum(best, reach(cluster[3]))

    # a register left without a whole cluster in reach gets one at the free sites nearest to it
    while (best > LIMIT_UM).any():
        index = int(numpy.flatnonzero(best > LIMIT_UM)[0])
        place_cluster("added", registers[index][0] * units, registers[index][1] * units)
        best = numpy.minimum(best, reach(clusters[-1][3]))
        if best[index] > LIMIT_UM:
            sys.exit(f"spare plan: no whole cluster within {LIMIT_UM} um of the register at {registers[index]}")

    with open(arguments.output, "w") as output:
        for number, (region, x, y, cells) in enumerate(clusters):
            output.write(f"spare_cluster {number} {region} {x:.2f} {y:.2f} {{\n")
            for short, master, left, row, orient, *_ in cells:
                output.write(f"    spare_{number}_{short} {master} {left} {row} {orient}\n")
            output.write("}\n")
    spread = [max(abs(cell[5] - x) + abs(cell[6] - y) for cell in cells) for region, x, y, cells in clusters]
    counts = collections.Counter(region for region, *_ in clusters)
    with open(arguments.summary, "w") as summary:
        for line in [f"clusters {len(clusters)}: {lattice_count} on the lattice, {len(clusters) - lattice_count} added",
                     "by region: " + ", ".join(f"{region} {count}" for region, count in counts.items()),
                     f"largest distance of a cluster's cell from its point: {max(spread):.1f} um",
                     f"registers {len(registers)}, the farthest within {best.max():.1f} um of a whole cluster"]:
            print(f"spare plan: {line}")
            summary.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
