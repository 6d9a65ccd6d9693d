#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets; exits 1 on any miss."""

import argparse
import re
import sys
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
UTILISATION_WINDOW = 0.02
HALO_UM = 40.0
NORTH_LIMIT_UM = 600.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"Metal5", "TopMetal1"}
SIDES = [("tag_", "west"), ("frm_", "east"), ("clk_", "north"), ("rst_", "north"), ("axil_", "north"),
         ("scan_", "north")]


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


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0",
                                                text, re.M)]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        components.append({"name": head.group(1), "master": head.group(2),
                           "x": float(where.group(1)) / units if where else None,
                           "y": float(where.group(2)) / units if where else None,
                           "orient": where.group(3) if where else None,
                           "halo": [float(v) / units for v in halo.groups()] if halo else None})
    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if name:
            pins.append({"name": name.group(1), "use": re.search(r"USE\s+(\S+)", entry).group(1)
                         if "USE" in entry else "SIGNAL",
                         "x": float(where.group(1)) / units if where else None,
                         "y": float(where.group(2)) / units if where else None,
                         "layer": layer.group(1) if layer else None})
    blockages = [[float(v) / units for v in box]
                 for box in re.findall(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                       section(text, "BLOCKAGES"))]
    grid_layers = {layer for layer, width in re.findall(
        r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^()]*\(\s*-?\d+\s+-?\d+\s*\)\s*\(", section(text, "SPECIALNETS"))
        if int(width) > 0}
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "grid_layers": grid_layers}


def make_variables(path):
    values = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", Path(path).read_text(), re.M):
        values[name] = value.strip()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--platform", required=True, help="generated platform folder")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--utilisation", type=float, default=0.56, help="the outline's utilisation at the floorplan")
    args = parser.parse_args()

    platform = Path(args.platform)
    sizes = lef_sizes([platform / "lef/sg13g2_stdcell.lef", platform / f"lef/{SRAM}.lef"])
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan_def)
    settings = make_variables(platform / "config.mk")
    settings.update(make_variables(args.config))
    misses = []

    def check(ok, what):
        print(f"{'PASS' if ok else 'FAIL'}  {what}")
        if not ok:
            misses.append(what)

    # utilisation at the floorplan: cells and SRAMs over the core
    rows = floorplan["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"]
                    if c["master"] in sizes)
    utilisation = cell_area / core_area
    check(abs(utilisation - args.utilisation) <= UTILISATION_WINDOW,
          f"utilisation at the floorplan {100 * utilisation:.1f}% (target {100 * args.utilisation:.0f}%)")

    # SRAMs: ten, unrotated, each with a keep-out and a halo, pins facing a free channel
    macros = [c for c in placed["components"] if c["master"] == SRAM]
    check(len(macros) == 10, f"{len(macros)} SRAMs placed (10)")
    width, height = sizes[SRAM]
    for macro in macros:
        check(macro["orient"] in ("N", "FS"), f"{macro['name']} orientation {macro['orient']} (R0 or MX)")
        box = [macro["x"], macro["y"], macro["x"] + width, macro["y"] + height]
        if macro["orient"] not in ("N", "S", "FN", "FS"):
            box = [macro["x"], macro["y"], macro["x"] + height, macro["y"] + width]
        check(macro["halo"] is not None and min(macro["halo"]) >= HALO_UM,
              f"{macro['name']} halo {macro['halo']}")
        wanted = [max(box[0] - HALO_UM, core[0]), max(box[1] - HALO_UM, core[1]),
                  min(box[2] + HALO_UM, core[2]), min(box[3] + HALO_UM, core[3])]
        covered = any(b[0] <= wanted[0] + 0.01 and b[1] <= wanted[1] + 0.01 and b[2] >= wanted[2] - 0.01
                      and b[3] >= wanted[3] - 0.01 for b in placed["blockages"])
        check(covered, f"{macro['name']} keep-out of {HALO_UM:.0f} um")
        if macro["orient"] in ("N", "FS"):
            pin_edge = box[1] if macro["orient"] == "N" else box[3]
            front = [pin_edge - 2 * HALO_UM, pin_edge] if macro["orient"] == "N" else [pin_edge, pin_edge + 2 * HALO_UM]
            blocked = [other["name"] for other in macros if other is not macro
                       and other["x"] < box[2] and other["x"] + width > box[0]
                       and other["y"] < front[1] and other["y"] + height > front[0]]
            check(not blocked, f"{macro['name']} pins face a channel of {2 * HALO_UM:.0f} um or more")

    # pins by prefix
    die = placed["die"]
    signal_pins = [p for p in placed["pins"] if p["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        side = next((edge for prefix, edge in SIDES if pin["name"].startswith(prefix)), None)
        if pin["x"] is None:
            check(False, f"pin {pin['name']} placed")
            continue
        found = min([("west", pin["x"] - die[0]), ("east", die[2] - pin["x"]), ("south", pin["y"] - die[1]),
                     ("north", die[3] - pin["y"])], key=lambda edge: edge[1])[0]
        ok = side == found and (side != "north" or pin["x"] < NORTH_LIMIT_UM) and pin["layer"] in SIGNAL_LAYERS
        if not ok:
            check(False, f"pin {pin['name']} on the {found} edge at x = {pin['x']:.1f} um on {pin['layer']} "
                         f"(wanted {side})")
    check(all(p["x"] is not None for p in signal_pins), f"{len(signal_pins)} signal pins on their edges")

    # routing and grid layers
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    check(low in metals and high == "Metal5" and metals.index(low) <= metals.index(high),
          f"signal routing layers {low} to {high} (within Metal1 to Metal5)")
    fastroute = Path(args.config).parent / "fastroute.tcl"
    layers = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", fastroute.read_text())
    check(layers is not None and layers.group(2) == "Metal5" and layers.group(1) in SIGNAL_LAYERS,
          f"router's signal layers {layers.groups() if layers else None}")
    straps = placed["grid_layers"] - {"Metal1"}
    check(straps == GRID_LAYERS, f"grid straps on {sorted(straps)} (Metal5 and TopMetal1)")
    supply_pins = {p["layer"] for p in placed["pins"] if p["use"] in ("POWER", "GROUND")}
    check(supply_pins == {"TopMetal1"}, f"supply pins on {sorted(supply_pins)} (TopMetal1)")

    # scan
    flops = [c for c in placed["components"] if re.match(r"sg13g2_s?df", c["master"])]
    plain = [c["name"] for c in flops if not c["master"].startswith("sg13g2_sdf")]
    check(flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                               + (f", plain: {plain[:3]}" if plain else ""))

    print(f"{len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
