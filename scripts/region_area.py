#!/usr/bin/env python3
"""Placed cell area of each unit in each floorplan region of a placed DEF, against a budget."""

import argparse
import collections
import re
import sys
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
HALO_UM = 40.0
SITE_HEIGHT_UM = 3.78
REGIONS = ["west column", "channel J", "channel K", "channel L"]

# units by instance name; synthesis is flat, so only registers and kept cells carry these names
UNITS = [
    ("engine 0", r"^u_decoder\.g_engine\[0\]\."),
    ("engine 1", r"^u_decoder\.g_engine\[1\]\."),
    ("ext_store", r"^u_decoder\.u_ext_store\."),
    ("qpp_address", r"^u_decoder\.u_(read|write)_address\."),
    ("decoder_ctrl", r"^u_decoder\.u_ctrl\."),
    ("bank multiplexing", r"^u_decoder\."),
    ("deinterleaver", r"^u_deinterleaver\."),
    ("cw_buffer", r"^u_cw_buffer\."),
    ("frame_reassembler", r"^u_frame_reassembler\."),
    ("slot_tracker", r"^u_slot_tracker\."),
    ("registers and resets", r"^u_(axil_regs|core_regs|core_reset|ctrl_reset)\."),
]
UNIT_ORDER = [name for name, _ in UNITS] + ["unassigned"]
FANOUT_LIMIT = 32


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              Path(path).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core_rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
                 for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0",
                                                     text, re.M)]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[unescape(head.group(1))] = {
            "master": head.group(2),
            "x": float(where.group(1)) / units if where else None,
            "y": float(where.group(2)) / units if where else None,
            "orient": where.group(3) if where else None}
    nets = []
    for entry in section(text, "NETS").split(";"):
        members = [unescape(inst) for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry) if inst != "PIN"]
        if members:
            nets.append(members)
    return core_rows, components, nets


def read_verilog(path):
    # flat netlist: one instance a statement, named connections only
    text = Path(path).read_text()
    components = {}
    members = collections.defaultdict(list)
    for master, name, body in re.findall(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        name = unescape(name)
        components[name] = {"master": master, "x": None, "y": None, "orient": None}
        for net in re.findall(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            members[net.strip()].append(name)
    return components, list(members.values())


def assign_units(components, nets):
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    unit = {}
    for name in components:
        for label, pattern in patterns:
            if pattern.search(name):
                unit[name] = label
                break
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > FANOUT_LIMIT:
            continue
        for member in members:
            neighbours[member].append(members)

    # unnamed logic joins the unit that most of its neighbours belong to, one ring at a time
    while True:
        found = {}
        for name in components:
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for members in neighbours[name] for other in members
                                        if other != name and other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    return unit


def regions_from_macros(components, sizes, core):
    width, height = sizes[SRAM]
    macros = sorted((c for c in components.values() if c["master"] == SRAM), key=lambda c: -c["y"])
    if len(macros) != 10:
        sys.exit(f"region_area: {len(macros)} SRAMs placed, expected 10")
    west_x = min(c["x"] for c in macros)
    rows = sorted({round(c["y"], 2) for c in macros}, reverse=True)
    if len(rows) != 5:
        sys.exit(f"region_area: SRAMs stand in {len(rows)} rows, expected 5")
    r1, r2, r3, r4, r5 = rows
    bounds = {
        "west column": (core[0], core[1], west_x, core[3]),
        "channel J": (west_x, r2 + height, core[2], r1),
        "channel K": (west_x, r4 + height, core[2], r3),
        "channel L": (west_x, core[1], core[2], r5),
    }
    return bounds, west_x


def free_area(bounds, halo_boxes):
    # region area that the SRAM keep-outs leave to cells
    x0, y0, x1, y1 = bounds
    area = (x1 - x0) * (y1 - y0)
    for hx0, hy0, hx1, hy1 in halo_boxes:
        dx = min(x1, hx1) - max(x0, hx0)
        dy = min(y1, hy1) - max(y0, hy0)
        if dx > 0 and dy > 0:
            area -= dx * dy
    return area


def unit_table(components, nets, sizes):
    unit = assign_units(components, nets)
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.defaultdict(float)
    for name, component in components.items():
        master = component["master"]
        if master == SRAM or master not in sizes:
            continue
        label = unit.get(name, "unassigned")
        cells[label] += 1
        if re.match(r"sg13g2_s?df", master):
            registers[label] += 1
        area[label] += sizes[master][0] * sizes[master][1]
    print("unit\tcells\tregisters\tarea_um2")
    for label in UNIT_ORDER:
        if cells[label]:
            print(f"{label}\t{cells[label]}\t{registers[label]}\t{area[label]:.0f}")
    print(f"total\t{sum(cells.values())}\t{sum(registers.values())}\t{sum(area.values()):.0f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF, or with --units a DEF or a flat netlist")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--budget", help="budget file: one line 'UNIT<TAB>REGION<TAB>AREA_UM2' a planned share")
    parser.add_argument("--tolerance", type=float, default=0.25,
                        help="largest share by which a region's placed area may differ from its budget")
    parser.add_argument("--units", action="store_true",
                        help="only cells, registers and area of each unit, placed or not (a floorplan DEF)")
    args = parser.parse_args()

    platform = Path(args.platform)
    sizes = lef_sizes([platform / "lef/sg13g2_stdcell.lef", platform / f"lef/{SRAM}.lef"])
    if args.units:
        if args.placed.endswith(".v"):
            components, nets = read_verilog(args.placed)
        else:
            _, components, nets = read_def(args.placed)
        return unit_table(components, nets, sizes)
    core_rows, components, nets = read_def(args.placed)
    if not core_rows:
        sys.exit("region_area: no rows in the DEF")
    core = [min(r[0] for r in core_rows), min(r[1] for r in core_rows),
            max(r[0] + r[2] * r[3] for r in core_rows), max(r[1] for r in core_rows) + SITE_HEIGHT_UM]
    unplaced = [name for name, c in components.items() if c["x"] is None]
    if unplaced:
        sys.exit(f"region_area: {len(unplaced)} components unplaced, such as {unplaced[0]}")
    bounds, west_x = regions_from_macros(components, sizes, core)
    width, height = sizes[SRAM]
    halos = [(c["x"] - HALO_UM, c["y"] - HALO_UM, c["x"] + width + HALO_UM, c["y"] + height + HALO_UM)
             for c in components.values() if c["master"] == SRAM]

    unit = assign_units(components, nets)
    area = collections.defaultdict(float)
    cells = collections.Counter()
    spare_area = collections.defaultdict(float)
    spare_cells = 0
    for name, component in components.items():
        master = component["master"]
        if master == SRAM or master not in sizes:
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tielo", "sg13g2_tiehi")) or \
                master.startswith("sg13g2_antenna"):
            continue
        w, h = sizes[master]
        cx, cy = component["x"] + w / 2, component["y"] + h / 2
        region = next((r for r, (x0, y0, x1, y1) in bounds.items() if x0 <= cx < x1 and y0 <= cy < y1), "elsewhere")
        # spare cells belong to no unit and no budget, and are listed apart
        if name.startswith("spare_"):
            spare_area[region] += w * h
            spare_cells += 1
            continue
        label = unit.get(name, "unassigned")
        area[label, region] += w * h
        cells[label] += 1

    budget = {}
    if args.budget:
        for line in Path(args.budget).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"region_area: unparsed budget line: {line!r}")
            budget[fields[0], fields[1]] = float(fields[2])

    regions = REGIONS + ["elsewhere"]
    print(f"west column width {west_x - core[0]:.1f} um; SRAM columns from x = {west_x:.1f} um")
    print("unit\tcells\t" + "\t".join(regions) + "\ttotal")
    for label in UNIT_ORDER:
        if not cells[label]:
            continue
        row = [area[label, r] for r in regions]
        print(f"{label}\t{cells[label]}\t" + "\t".join(f"{v:.0f}" for v in row) + f"\t{sum(row):.0f}")
    if spare_cells:
        row = [spare_area[r] for r in regions]
        print(f"spares, not budgeted\t{spare_cells}\t" + "\t".join(f"{v:.0f}" for v in row) + f"\t{sum(row):.0f}")
    totals = [sum(area[label, r] for label in UNIT_ORDER) for r in regions]
    print("logic\t\t" + "\t".join(f"{v:.0f}" for v in totals) + f"\t{sum(totals):.0f}")
    free = [free_area(bounds[r], halos) for r in REGIONS]
    print("free area\t\t" + "\t".join(f"{v:.0f}" for v in free))
    print("density\t\t" + "\t".join(f"{totals[i] / free[i]:.2f}"
                                     for i, r in enumerate(REGIONS)))

    if budget:
        print("\nregion\tplanned\tplaced\tplaced/planned")
        misses = 0
        for region in REGIONS:
            planned = sum(v for (label, r), v in budget.items() if r == region)
            placed = sum(area[label, region] for label in UNIT_ORDER)
            ratio = placed / planned if planned else float("inf")
            within = abs(ratio - 1) <= args.tolerance
            misses += not within
            print(f"{region}\t{planned:.0f}\t{placed:.0f}\t{ratio:.2f}\t{'PASS' if within else 'FAIL'}")
        for (label, region), planned in sorted(budget.items()):
            placed = area[label, region]
            print(f"{label} in {region}\t{planned:.0f}\t{placed:.0f}")
        print(f"{misses} regions outside {100 * args.tolerance:.0f}% of their budget")
        return 1 if misses else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
