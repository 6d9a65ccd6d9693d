#!/usr/bin/env python3
"""Picture of an ECO's final layout: the start cells in grey, the cells that the ECO added in red, and with --routes
the wiring of the nets that a metal change routed, and the spare cells on them, in blue."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_map import write_png  # noqa: E402
from region_area import SRAM, read_def  # noqa: E402

SCALE_UM = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--png", required=True)
    parser.add_argument("--routes", help="a metal change's net list ('route NET' or 'grow NET ...' a line)")
    args = parser.parse_args()
    _, start, _ = read_def(args.start_def)
    rows, final, _ = read_def(args.final_def)
    width = max(x + count * step for x, _, count, step in rows) + 20
    height = max(y for _, y, _, _ in rows) + 20
    image = np.full((int(height / SCALE_UM) + 1, int(width / SCALE_UM) + 1, 3), 255, dtype=np.uint8)

    def mark(x, y, size_um, value):
        row, column = int((height - y) / SCALE_UM), int(x / SCALE_UM)
        span = max(1, int(size_um / SCALE_UM))
        image[max(0, row - span):row + 1, column:column + span] = value

    added = 0
    for name, cell in final.items():
        if cell["x"] is None or cell["master"].startswith("sg13g2_fill") or cell["master"].startswith("sg13g2_decap"):
            continue
        if name in start and cell["master"] != SRAM:
            mark(cell["x"], cell["y"], 1, (215, 215, 215))
    for name, cell in final.items():
        if name not in start and cell["x"] is not None and not cell["master"].startswith("sg13g2_fill"):
            mark(cell["x"], cell["y"], 8, (220, 0, 0))
            added += 1
    changed = 0
    if args.routes:
        import re
        names = {line.split()[1] for line in Path(args.routes).read_text().splitlines() if line.strip()}

        def entries(path):
            text = Path(path).read_text()
            nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
            return {entry.split(" ", 1)[0]: entry for entry in re.split(r"\n    - ", nets)}, text

        old_entries, _ = entries(args.start_def)
        new_entries, text = entries(args.final_def)
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        for name in sorted(names):
            entry = new_entries[name]
            changed += 1
            for inst in re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", entry.split("+ ROUTED")[0]):
                mark(final[inst]["x"], final[inst]["y"], 10, (0, 0, 220))
            kept = {statement.strip() for statement in re.split(r"\+ ROUTED|\bNEW\b", old_entries.get(name, ""))[1:]}
            for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                if statement.strip() in kept:
                    continue
                statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
                points = []
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    steps = int(max(abs(x1 - x0), abs(y1 - y0)) / SCALE_UM) + 1
                    for step in range(steps + 1):
                        mark(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps, 2, (0, 0, 220))
    write_png(args.png, image)
    print(f"{added} added cells marked in {args.png}" + (f", {changed} routed nets in blue" if args.routes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
