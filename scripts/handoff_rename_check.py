#!/usr/bin/env python3
"""Check renamed hand-off views: each equal to its source but for the design's name, and every view named alike.

usage: handoff_rename_check.py gds|lef|sdc SOURCE RENAMED OLD NEW
       handoff_rename_check.py names HANDOFF_DIR OLD NEW
       handoff_rename_check.py equivalence REPORT.json OLD NEW
"""
import json
import os
import re
import struct
import sys

RECORD_NAMES = {0x00: 'HEADER', 0x01: 'BGNLIB', 0x02: 'LIBNAME', 0x03: 'UNITS', 0x05: 'BGNSTR', 0x06: 'STRNAME',
                0x07: 'ENDSTR', 0x08: 'BOUNDARY', 0x09: 'PATH', 0x0a: 'SREF', 0x0b: 'AREF', 0x0c: 'TEXT',
                0x0d: 'LAYER', 0x0e: 'DATATYPE', 0x0f: 'WIDTH', 0x10: 'XY', 0x11: 'ENDEL', 0x12: 'SNAME',
                0x13: 'COLROW', 0x16: 'TEXTTYPE', 0x19: 'STRING', 0x1a: 'STRANS', 0x1b: 'MAG', 0x1c: 'ANGLE',
                0x2b: 'PROPATTR', 0x2c: 'PROPVALUE'}
STRNAME = 0x06
SNAME = 0x12


def gds_records(data, path):
    position = 0
    while position < len(data):
        length, kind = struct.unpack('>HB', data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f'{path}: unreadable record of length {length} at byte {position}')
        yield kind, data[position:position + length]
        position += length


def gds_text(record):
    return bytes(record[4:]).rstrip(b'\0').decode('ascii')


def gds_top_cells(path):
    data = memoryview(open(path, 'rb').read())
    defined, referenced = [], set()
    for kind, record in gds_records(data, path):
        if kind == STRNAME:
            defined.append(gds_text(record))
        elif kind == SNAME:
            referenced.add(gds_text(record))
    return sorted(set(defined) - referenced), len(defined)


def check_gds(source, renamed, old, new):
    faults = []
    data_a = memoryview(open(source, 'rb').read())
    data_b = memoryview(open(renamed, 'rb').read())
    records_a = gds_records(data_a, source)
    records_b = gds_records(data_b, renamed)
    count, cells, renamed_cells, differences = 0, 0, [], 0
    cell = ''
    while True:
        a = next(records_a, None)
        b = next(records_b, None)
        if a is None or b is None:
            if a is not None or b is not None:
                faults.append(f'{source if a else renamed} has records past the end of the other')
            break
        count += 1
        kind_a, record_a = a
        kind_b, record_b = b
        if kind_a == STRNAME:
            cell = gds_text(record_a)
            cells += 1
        if record_a == record_b:
            continue
        if kind_a == kind_b == STRNAME and gds_text(record_a) == old and gds_text(record_b) == new:
            renamed_cells.append(cell)
            continue
        differences += 1
        if differences <= 5:
            faults.append(f'record {count}, {RECORD_NAMES.get(kind_a, hex(kind_a))} in cell {cell}: '
                          f'{bytes(record_a[4:20]).hex()} against {bytes(record_b[4:20]).hex()}')
    if differences > 5:
        faults.append(f'and {differences - 5} more records differ')
    tops_a, _ = gds_top_cells(source)
    tops_b, _ = gds_top_cells(renamed)
    print(f'gds: {renamed}: {count} records in {cells} cells, top cells {" ".join(tops_b)}; {source}: top cells '
          f'{" ".join(tops_a)}')
    if old != new and renamed_cells != [old]:
        faults.append(f'{len(renamed_cells)} cells renamed from {old} to {new}, not the top cell alone')
    if tops_a != [old] or tops_b != [new]:
        faults.append(f'top cells {tops_a} and {tops_b}, not {old} and {new}')

    # a second reading, by KLayout, with the top cell's old name set back
    import klayout.db
    layout_a = klayout.db.Layout()
    layout_a.read(source)
    layout_b = klayout.db.Layout()
    layout_b.read(renamed)
    names_a = [top.name for top in layout_a.top_cells()]
    names_b = [top.name for top in layout_b.top_cells()]
    if names_a != [old] or names_b != [new]:
        faults.append(f'KLayout reads top cells {names_a} and {names_b}')
    else:
        layout_a.top_cell().name = new
        equal = klayout.db.LayoutDiff().compare(layout_a, layout_b, 0)
        print(f'gds: KLayout reads {layout_b.cells()} cells and {layout_a.cells()}, layers, shapes and instances '
              f'{"equal" if equal else "DIFFERENT"} with the top cell named {new} in both')
        if not equal:
            faults.append('KLayout finds the layouts different beyond the top cell\'s name')
    if not faults:
        print(f'gds: {renamed} equals {source} record by record but the top cell\'s name, {new} for {old}')
    return faults


# lines that may differ between a text view and its renamed copy, and only in the name
NAMING_LINES = {
    'lef': [r'^\s*MACRO\s+(\S+)\s*$', r'^\s*FOREIGN\s+(\S+)\s', r'^\s*END\s+(\S+)\s*$'],
    'sdc': [r'^\s*current_design\s+(\S+)\s*$'],
}


def check_text(view, source, renamed, old, new):
    faults = []
    lines_a = open(source).read().split('\n')
    lines_b = open(renamed).read().split('\n')
    if len(lines_a) != len(lines_b):
        faults.append(f'{len(lines_b)} lines against {len(lines_a)}')
    named, differences = 0, 0
    for number, (a, b) in enumerate(zip(lines_a, lines_b), 1):
        if a == b:
            if any(re.match(pattern, a) and re.match(pattern, a).group(1) == old for pattern in NAMING_LINES[view]) \
                    and old != new:
                faults.append(f'line {number} still names {old}: {a.strip()}')
            continue
        matched = False
        for pattern in NAMING_LINES[view]:
            match_a, match_b = re.match(pattern, a), re.match(pattern, b)
            if match_a and match_b and match_a.group(1) == old and match_b.group(1) == new \
                    and a[:match_a.start(1)] + new + a[match_a.end(1):] == b:
                matched = True
                named += 1
        if not matched:
            differences += 1
            if differences <= 5:
                faults.append(f'line {number}: {a.strip()[:100]} | {b.strip()[:100]}')
    if differences > 5:
        faults.append(f'and {differences - 5} more lines differ')
    if old != new and named == 0:
        faults.append(f'no line names {new} in place of {old}')
    print(f'{view}: {renamed}: {len(lines_b)} lines, {named} naming the design as {new} where {source} names {old}, '
          f'{differences} other lines differ')
    return faults


def liberty_names(path):
    text = open(path).read()
    libraries = re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    return libraries, cells


def check_names(folder, old, new):
    faults = []
    corners, modes = ('slow', 'fast'), ('func', 'shift')
    expected = [f'{new}.gds', f'{new}.lef', f'{new}.v'] + [f'{new}_{mode}.sdc' for mode in modes] + \
        [f'{new}_{corner}.{kind}' for kind in ('spef', 'lib') for corner in corners]
    present = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))
    for name in expected:
        if name not in present:
            faults.append(f'{name} is missing')
    for name in present:
        if name not in expected and name != 'manifest.txt':
            faults.append(f'{name} is not a view under the name {new}')
    names = {}

    def note(view, path, found):
        names[f'{view} {os.path.basename(path)}'] = found
        if found != [new]:
            faults.append(f'{os.path.basename(path)}: {view} named {found or "nothing"}, not {new}')

    path = os.path.join(folder, f'{new}.gds')
    if os.path.isfile(path):
        note('top cell', path, gds_top_cells(path)[0])
    path = os.path.join(folder, f'{new}.lef')
    if os.path.isfile(path):
        note('macro', path, re.findall(r'^\s*MACRO\s+(\S+)', open(path).read(), re.M))
    path = os.path.join(folder, f'{new}.v')
    if os.path.isfile(path):
        note('module', path, re.findall(r'^\s*module\s+([\w$]+)', open(path).read(), re.M))
    for corner in corners:
        path = os.path.join(folder, f'{new}_{corner}.spef')
        if os.path.isfile(path):
            with open(path) as handle:
                header = ''.join(handle.readline() for _ in range(20))
            note('*DESIGN', path, re.findall(r'^\*DESIGN\s+"([^"]*)"', header, re.M))
        path = os.path.join(folder, f'{new}_{corner}.lib')
        if os.path.isfile(path):
            libraries, cells = liberty_names(path)
            note('cell', path, cells)
            names[f'library {os.path.basename(path)}'] = libraries
            if libraries != [f'{new}_{corner}']:
                faults.append(f'{os.path.basename(path)}: library named {libraries or "nothing"}, not {new}_{corner}')
    for mode in modes:
        path = os.path.join(folder, f'{new}_{mode}.sdc')
        if os.path.isfile(path):
            designs = re.findall(r'^\s*current_design\s+(\S+)\s*$', open(path).read(), re.M)
            names[f'current_design {os.path.basename(path)}'] = designs
            if designs != [new]:
                faults.append(f'{os.path.basename(path)}: current_design {designs}, not {new}')
    for key, found in names.items():
        print(f'names: {key:<40} {" ".join(found) or "(none)"}')
    for name in expected:
        path = os.path.join(folder, name)
        if name.endswith('.gds') or not os.path.isfile(path):
            continue
        with open(path, errors='replace') as handle:
            for number, line in enumerate(handle, 1):
                if re.search(rf'(?<![\w$"]){re.escape(old)}(?![\w$])', line) or f'"{old}"' in line:
                    faults.append(f'{name}:{number} names {old}: {line.strip()[:100]}')
                    break
    if not faults:
        print(f'names: every view in {folder} is named {new}, in its file name and inside it')
    return faults


def check_equivalence(path, old, new):
    """The equivalence checker's report on the renamed netlist against the signed-off one."""
    report = json.load(open(path))
    tops = {design.get('role'): design.get('top') for design in report.get('designs', [])}
    registers = report.get('registers', {})
    points = report.get('comparison', {})
    strictness = report.get('mode', {}).get('strictness')
    print(f'equivalence: verdict {report.get("verdict")}, exit {report.get("exit_code")}, {strictness} mode, '
          f'{tops.get("golden")} against {tops.get("candidate")}, {registers.get("paired")} registers paired, '
          f'{registers.get("unpaired")} unpaired, {points.get("compare_points_compared")} of '
          f'{points.get("compare_points_comparable")} compare points')
    faults = []
    if report.get('verdict') != 'EQUIVALENT' or report.get('exit_code') != 0:
        faults.append(f'the renamed netlist is not proved equal to the signed-off one: {report.get("verdict")}')
    elif strictness != 'strict' or registers.get('unpaired') != [0, 0]:
        faults.append('the proof does not pair every register')
    if tops.get('golden') != old or tops.get('candidate') != new:
        faults.append(f'the proof compares {tops.get("golden")} with {tops.get("candidate")}, not {old} with {new}')
    return faults


def main():
    if len(sys.argv) == 5 and sys.argv[1] == 'equivalence':
        faults = check_equivalence(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == 'gds':
        faults = check_gds(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] in NAMING_LINES:
        faults = check_text(*sys.argv[1:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'names':
        faults = check_names(*sys.argv[2:])
    else:
        sys.exit(__doc__)
    for fault in faults:
        print(f'FAIL {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
