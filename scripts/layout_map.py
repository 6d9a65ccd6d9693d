#!/usr/bin/env python3
"""Cell density and global-route demand maps of a placed block, as one PNG, with a table of the densest areas."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from gap_nets import read_guides  # noqa: E402
from region_area import SRAM, lef_sizes, read_def  # noqa: E402

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SKIPPED = ("sg13g2_fill", "sg13g2_decap")


def layer_pitches(tech_lef):
    pitches = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", Path(tech_lef).read_text(), re.S | re.M):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if pitch:
            pitches[name] = float(pitch.group(1))
    return pitches


def adjustments(fastroute_tcl):
    found = {}
    for first, last, value in re.findall(r"set_global_routing_layer_adjustment\s+Metal(\d)(?:-Metal(\d))?\s+([\d.]+)",
                                         Path(fastroute_tcl).read_text()):
        for index in range(int(first), int(last or first) + 1):
            found[f"Metal{index}"] = float(value)
    return found


def colour(values):
    # blue at 0 through green and yellow to red at 1, white above 1
    v = np.clip(values, 0, None)
    r = np.clip(2 * v - 0.5, 0, 1)
    g = np.clip(np.where(v < 0.5, 2 * v, 2 - 2 * v), 0, 1)
    b = np.clip(1 - 2 * v, 0, 1)
    image = np.stack([r, g, b], axis=-1)
    image[v > 1] = 1.0
    return (image * 255).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("guides", help="the router's guide file of global route")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--fastroute", default="flow/fastroute.tcl", help="the router's layer adjustments")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--gcell", type=float, default=7.2, help="global-route cell in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a global-route cell")
    args = parser.parse_args()

    platform = Path(args.platform)
    sizes = lef_sizes([platform / "lef/sg13g2_stdcell.lef", platform / f"lef/{SRAM}.lef"])
    pitches = layer_pitches(platform / "lef/sg13g2_tech.lef")
    adjust = adjustments(args.fastroute)
    text = Path(args.placed).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                text).groups()]
    _, components, _ = read_def(args.placed)
    columns = int(np.ceil(die[2] / args.gcell))
    rows = int(np.ceil(die[3] / args.gcell))

    # cell area a gcell, spread over the cells it covers
    cells = np.zeros((rows, columns))
    blocked = np.zeros((rows, columns), dtype=bool)
    width, height = sizes[SRAM]
    for component in components.values():
        master = component["master"]
        if component["x"] is None or master not in sizes or master.startswith(SKIPPED):
            continue
        if master == SRAM:
            x0, y0 = int(component["x"] // args.gcell), int(component["y"] // args.gcell)
            x1, y1 = int((component["x"] + width) // args.gcell), int((component["y"] + height) // args.gcell)
            blocked[y0:y1 + 1, x0:x1 + 1] = True
            continue
        w, h = sizes[master]
        column = min(int((component["x"] + w / 2) // args.gcell), columns - 1)
        row = min(int((component["y"] + h / 2) // args.gcell), rows - 1)
        cells[row, column] += w * h
    density = cells / args.gcell ** 2

    # wires a gcell on each layer against its tracks after the router's adjustment
    demand = {layer: np.zeros((rows, columns)) for layer in LAYERS}
    for boxes in read_guides(args.guides).values():
        seen = {layer: np.zeros((rows + 1, columns + 1), dtype=bool) for layer in LAYERS}
        for x0, y0, x1, y1, layer in boxes:
            # a wire takes a track on each gcell edge that it crosses, so a box of one gcell (a via or a pin's
            # access) takes none, and the edge is counted in the gcell before it
            if layer not in seen:
                continue
            c0, c1 = int(round(x0 / units / args.gcell)), int(round(x1 / units / args.gcell))
            r0, r1 = int(round(y0 / units / args.gcell)), int(round(y1 / units / args.gcell))
            if c1 - c0 > 1:
                seen[layer][r0:r1, c0:c1 - 1] = True
            elif r1 - r0 > 1:
                seen[layer][r0:r1 - 1, c0:c1] = True
        for layer in LAYERS:
            demand[layer] += seen[layer][:rows, :columns]
    usage = np.zeros((rows, columns))
    for layer in LAYERS:
        tracks = np.floor(args.gcell / pitches[layer]) * (1 - adjust.get(layer, 0))
        capacity = np.full((rows, columns), tracks)
        if layer != "Metal5":
            capacity[blocked] = 0
        with np.errstate(divide="ignore", invalid="ignore"):
            layer_usage = np.where(capacity > 0, demand[layer] / capacity, 0)
        usage = np.maximum(usage, layer_usage)
        print(f"{layer}: {tracks:.1f} tracks a gcell, demand over tracks above 0.9 in "
              f"{int((layer_usage > 0.9).sum())} gcells, above 1.0 in {int((layer_usage > 1).sum())}")

    # smoothed density over 3 x 3 gcells, then both maps side by side, north up
    padded = np.pad(density, 1)
    smooth = sum(padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9
    left = colour(smooth)
    right = colour(usage)
    for image in (left, right):
        image[blocked] = (60, 60, 60)
    gap = np.full((rows, 4, 3), 255, dtype=np.uint8)
    picture = np.concatenate([left, gap, right], axis=1)[::-1]
    picture = picture.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.png, picture)
    print(f"cell density over 3 x 3 gcells above 0.75 in {int((smooth > 0.75).sum())} gcells, above 0.85 in "
          f"{int((smooth > 0.85).sum())}; wrote {args.png} (left density, right the fullest layer's demand, "
          f"blue 0 to red 1, white above 1, SRAMs grey)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
