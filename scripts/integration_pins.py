#!/usr/bin/env python3
"""Print the block's signal pins from a DEF as a reStructuredText table: name, edge, layer and centre in um.

usage: integration_pins.py FINAL.def
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    x0, y0, x1, y1 = map(int, re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M).groups())
    pins = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    rows = []
    for block in pins.split('\n    - ')[1:]:
        name = block.split()[0]
        if '+ SPECIAL' in block:
            continue
        layer, a, b, c, d = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', block).groups()
        x, y = map(int, re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)', block).groups())
        left, right, bottom, top = x + int(a), x + int(c), y + int(b), y + int(d)
        edge = 'west' if left == x0 else 'east' if right == x1 else 'north' if top == y1 else 'south' if bottom == y0 else 'inside'
        rows.append((name, edge, layer, x / units, y / units))
    if not rows:
        sys.exit('no signal pins')
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Pin\n     - Edge\n     - Layer\n     - x (um)\n     - y (um)')
    for name, edge, layer, x, y in sorted(rows, key=lambda row: (row[1], row[3], row[4])):
        print(f'   * - ``{name}``\n     - {edge}\n     - {layer}\n     - {x:.2f}\n     - {y:.2f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
