#!/usr/bin/env python3
"""Copy one hand-off view with the design's name changed where the view names the design, and nowhere else.

usage: handoff_rename.py gds|lef|netlist|spef|sdc SOURCE TARGET OLD NEW
"""
import re
import struct
import sys

STRNAME = 0x06
SNAME = 0x12


def gds_records(data, path):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'{path}: cut off at byte {position}')
        length, kind = struct.unpack('>HB', data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f'{path}: record of length {length} at byte {position}')
        yield position, length, kind
        position += length


def gds_string(text):
    raw = text.encode('ascii')
    if len(raw) % 2:
        raw += b'\0'
    return raw


def rename_gds(source, target, old, new):
    # The stream is copied record by record and only the top cell's STRNAME changes, so every other byte stays.
    data = open(source, 'rb').read()
    defined, referenced = [], set()
    for position, length, kind in gds_records(data, source):
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b'\0').decode('ascii')
            if kind == STRNAME:
                defined.append((name, position, length))
            else:
                referenced.add(name)
    names = [name for name, _, _ in defined]
    if names.count(old) != 1:
        sys.exit(f'{source}: {names.count(old)} cells named {old}')
    if new in names:
        sys.exit(f'{source}: a cell is already named {new}')
    if old in referenced:
        sys.exit(f'{source}: {old} is placed in another cell, so it is not the top')
    tops = sorted(set(names) - referenced)
    if tops != [old]:
        sys.exit(f'{source}: top cells {tops}, not {old} alone')
    _, position, length = defined[names.index(old)]
    body = gds_string(new)
    record = struct.pack('>HBB', len(body) + 4, STRNAME, 0x06) + body
    with open(target, 'wb') as handle:
        handle.write(data[:position])
        handle.write(record)
        handle.write(data[position + length:])
    print(f'gds: {target}: top cell {old} renamed {new}, {len(names)} cells')


def rename_lines(source, target, old, new, patterns, expected):
    count = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            for pattern in patterns:
                renamed, hits = re.subn(pattern.format(re.escape(old)), lambda match: match.group(1) + new, line)
                if hits:
                    line = renamed
                    count += hits
                    break
            lines.append(line)
    if count not in expected:
        sys.exit(f'{source}: {count} places name {old}, expected {" or ".join(map(str, expected))}')
    leftover = [number for number, line in enumerate(lines, 1) if re.search(rf'(?<![\w$]){re.escape(old)}(?![\w$])', line)]
    if leftover:
        sys.exit(f'{source}: {old} is still named on line {leftover[0]}: {lines[leftover[0] - 1].strip()}')
    with open(target, 'w') as handle:
        handle.writelines(lines)
    print(f'{target}: {count} places renamed from {old} to {new}')


# the lines that name the design in each text view
TEXT_VIEWS = {
    'lef': ([r'^(\s*MACRO\s+){}(?=\s*$)', r'^(\s*FOREIGN\s+){}(?=\s)', r'^(\s*END\s+){}(?=\s*$)'], (2, 3)),
    'netlist': ([r'^(\s*module\s+){}(?=[\s(])'], (1,)),
    'spef': ([r'^(\*DESIGN\s+"){}(?=")'], (1,)),
    'sdc': ([r'^(\s*current_design\s+){}(?=\s*$)'], (1,)),
}


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ('gds', *TEXT_VIEWS):
        sys.exit(__doc__)
    view, source, target, old, new = sys.argv[1:]
    if view == 'gds':
        rename_gds(source, target, old, new)
    else:
        patterns, expected = TEXT_VIEWS[view]
        rename_lines(source, target, old, new, patterns, expected)
    return 0


if __name__ == '__main__':
    sys.exit(main())
