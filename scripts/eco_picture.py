#!/usr/bin/env python3
"""Picture of an ECO's final layout: the start cells in grey and the cells that the ECO added in red."""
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
    write_png(args.png, image)
    print(f"{added} added cells marked in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
