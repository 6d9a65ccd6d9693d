#!/usr/bin/env python3
"""Nets that global route takes north-south through the gap between the two SRAM columns, for each stack of rows."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from region_area import SRAM, lef_sizes, read_def  # noqa: E402

VERTICAL = {"Metal2", "Metal4"}
GAP_TRACKS = 124


def read_guides(path):
    guides = {}
    name = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line == "(":
            continue
        if line == ")":
            name = None
        elif name is None:
            name = line
            guides[name] = []
        else:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"gap_nets: unparsed guide line: {line!r}")
            guides[name].append((*map(int, fields[:4]), fields[4]))
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="the router's guide file of global route")
    parser.add_argument("placed", help="placed DEF, for the SRAM positions")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--units", type=int, default=1000, help="database units a micron in the guide file")
    args = parser.parse_args()

    sizes = lef_sizes([Path(args.platform) / f"lef/{SRAM}.lef"])
    width, height = sizes[SRAM]
    _, components, nets = read_def(args.placed)
    macros = [c for c in components.values() if c["master"] == SRAM]
    if len(macros) != 10:
        sys.exit(f"gap_nets: {len(macros)} SRAMs placed, expected 10")
    west = [c for c in macros if c["x"] == min(m["x"] for m in macros)]
    east = [c for c in macros if c["x"] == max(m["x"] for m in macros)]
    gap = (west[0]["x"] + width, east[0]["x"])
    rows = sorted({round(c["y"], 2) for c in macros}, reverse=True)
    if len(rows) != 5:
        sys.exit(f"gap_nets: SRAMs stand in {len(rows)} rows, expected 5")

    # each row crossed at its middle: R2 and R3 lie between channels J and K, R4 and R5 between K and L
    stacks = {f"R{index + 1}": rows[index] + height / 2 for index in range(1, 5)}
    guides = read_guides(args.guides)
    if not guides:
        sys.exit("gap_nets: no guides read")
    print(f"gap from x = {gap[0]:.2f} to {gap[1]:.2f} um ({gap[1] - gap[0]:.2f} um), {len(guides)} nets routed")
    for label, y in stacks.items():
        crossing = set()
        for net, boxes in guides.items():
            for x0, y0, x1, y1, layer in boxes:
                if layer in VERTICAL and y0 / args.units < y < y1 / args.units \
                        and x1 / args.units > gap[0] and x0 / args.units < gap[1]:
                    crossing.add(net)
                    break
        print(f"{label}: {len(crossing)} nets through the gap at y = {y:.2f} um, against {GAP_TRACKS} tracks")

    # nets that join channel L and the half B SRAMs to cells north of the R4 and R5 stack: those into channel K can
    # cross it only through the gap, those into the west column go round the west end of the rows
    west_x = west[0]["x"]
    south_top = rows[4] + height
    north_bottom = rows[3] + height

    def where(name):
        component = components[name]
        if component["y"] is None:
            return None
        if component["x"] >= west_x and component["y"] < south_top:
            return "south"
        if component["y"] > north_bottom:
            return "channel K" if component["x"] >= west_x else "west column"
        return None

    joining = {"channel K": 0, "west column": 0}
    for members in nets:
        places = {where(m) for m in members}
        if "south" in places:
            for side in joining:
                if side in places:
                    joining[side] += 1
                    break
    print(f"netlist: {joining['channel K']} nets join channel L and its SRAMs to channel K and above, "
          f"{joining['west column']} more to the west column only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
