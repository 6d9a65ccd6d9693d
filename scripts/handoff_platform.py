#!/usr/bin/env python3
"""List the platform files that a build read, or check a delivered platform folder against them by content.

usage: handoff_platform.py list PLATFORM_DIR LOG_DIR... [--unlogged FILE...]
       handoff_platform.py check DELIVERED_DIR PLATFORM_DIR READ_LIST [--extra NAME=PATH...]
"""
import hashlib
import os
import re
import sys

# cell lists kept for the next block, with the config.mk variables that the run read in their place; of a
# variable that names a cell and its port, the cell is taken
CELL_LISTS = {'cells/clock.txt': ['CLOCK_CELLS'], 'cells/delay.txt': ['DELAY_CELLS'], 'cells/fill.txt': ['FILL_CELLS'],
              'cells/tie.txt': ['TIEHI_CELL_AND_PORT', 'TIELO_CELL_AND_PORT']}
# cell lists that no variable names: the cells must be of this LEF class in the platform's cell LEF
CELL_CLASSES = {'cells/antenna.txt': 'CORE ANTENNACELL'}


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def files_under(folder):
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


def list_read(platform, arguments):
    logs, unlogged = arguments, []
    if '--unlogged' in arguments:
        at = arguments.index('--unlogged')
        logs, unlogged = arguments[:at], arguments[at + 1:]
    present = files_under(platform)
    read = {}
    # the logs name the platform by the folder of the build that ran, which may since have moved
    pattern = re.compile(r'/platform/([\w.+/-]+)')
    for folder in logs:
        for root, _, names in os.walk(folder):
            for name in names:
                if not name.endswith('.log'):
                    continue
                with open(os.path.join(root, name), errors='replace') as handle:
                    for line in handle:
                        for match in pattern.finditer(line):
                            relative = match.group(1).rstrip('.,;:)')
                            if relative in present:
                                read.setdefault(relative, os.path.relpath(os.path.join(root, name), folder))
    for relative in unlogged:
        if relative not in present:
            sys.exit(f'{relative} is not in {platform}')
        read.setdefault(relative, 'read without a log line')
    if not read:
        sys.exit(f'no platform file named in {logs}')
    for relative in sorted(read):
        print(f'{relative}\t{read[relative]}')
    return 0


def config_variable(path, name):
    value = None
    with open(path) as handle:
        for line in handle:
            match = re.match(rf'^export {name}\s*=\s*(.*)$', line)
            if match:
                value = match.group(1).split()
    return value


def compare_fit(fitted, rc_file):
    """The fit handed off must be the one that the run's setRC.tcl was generated from."""
    used = {}
    for line in open(rc_file):
        match = re.match(r'set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?', line)
        if match:
            used[match.group(2)] = (float(match.group(3)), float(match.group(4)) if match.group(4) else None)
        match = re.match(r'set_wire_rc -clock -resistance (\S+) -capacitance (\S+)', line)
        if match:
            used['clock'] = (float(match.group(1)), float(match.group(2)))
    faults, compared = [], 0
    for line in open(fitted):
        match = re.match(r'^(?:layer (\S+)|via (\S+)|(clock)) resistance (\S+)(?: capacitance (\S+))?', line)
        if not match:
            if line.strip() and not line.startswith('#'):
                print(f'platform: rc_fit.tcl line not in setRC.tcl\'s form, not compared: {line.strip()}')
            continue
        name = match.group(1) or match.group(2) or match.group(3)
        value = (float(match.group(4)), float(match.group(5)) if match.group(5) else None)
        compared += 1
        if used.get(name) != value:
            faults.append(f'rc_fit.tcl gives {name} {value}, the run read {used.get(name)} from setRC.tcl')
    print(f'platform: {compared} fitted layers, vias and clock figures of rc_fit.tcl compared with the setRC.tcl that the run read')
    if compared == 0:
        faults.append('no fitted layer in rc_fit.tcl')
    return faults


def check(delivered, platform, read_list, extras):
    faults = []
    read = []
    with open(read_list) as handle:
        for line in handle:
            if line.strip():
                read.append(line.split('\t')[0].strip())
    if not read:
        faults.append(f'{read_list} lists no file')
    expected = {f'platform/{name}': os.path.join(platform, name) for name in read}
    expected.update({f'platform/{name}': os.path.join(platform, name) for name in list(CELL_LISTS) + list(CELL_CLASSES)})
    for extra in extras:
        name, _, path = extra.partition('=')
        expected[name] = path
    delivered_files = {name for name in files_under(delivered) if name.startswith('platform/')}
    delivered_files |= {name for name in expected if os.path.exists(os.path.join(delivered, name))}
    for name in sorted(expected):
        source = expected[name]
        target = os.path.join(delivered, name)
        if not os.path.isfile(target):
            faults.append(f'{name} is not delivered')
        elif not os.path.isfile(source):
            faults.append(f'{name}: its source {source} is missing')
        elif digest(target) != digest(source):
            faults.append(f'{name} differs from {source}')
        else:
            print(f'platform: {name:<58} {digest(target)[:16]}  = {source}')
    for name in sorted(delivered_files - set(expected)):
        faults.append(f'{name} is delivered but the run did not read it')
    config = os.path.join(platform, 'config.mk')
    for name, variables in CELL_LISTS.items():
        cells = open(os.path.join(platform, name)).read().split()
        values = [config_variable(config, variable) for variable in variables]
        if any(value is None for value in values):
            faults.append(f'{name}: config.mk sets none of {" ".join(variables)}')
            continue
        named = values[0] if len(values) == 1 else [value[0] for value in values]
        if cells != named:
            faults.append(f'{name} is not the {" and ".join(variables)} of config.mk that the run read')
        else:
            print(f'platform: {name} holds the {" and ".join(variables)} of config.mk, which the run read')
    lef = os.path.join(platform, 'lef', 'sg13g2_stdcell.lef')
    lef_text = open(lef).read() if os.path.isfile(lef) else ''
    for name, lef_class in CELL_CLASSES.items():
        cells = open(os.path.join(platform, name)).read().split()
        for cell in cells:
            macro = re.search(rf'^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$', lef_text, re.M | re.S)
            if not macro or not re.search(rf'^\s*CLASS {lef_class}\s*;', macro.group(1), re.M):
                faults.append(f'{name}: {cell} is not of class {lef_class} in {lef}')
            else:
                print(f'platform: {name}: {cell} is of class {lef_class} in the cell LEF that the run read')
        if not cells:
            faults.append(f'{name} lists no cell')
    fitted = os.path.join(delivered, 'platform/rc_fit.tcl')
    rc_file = os.path.join(platform, 'setRC.tcl')
    if os.path.isfile(fitted) and os.path.isfile(rc_file):
        faults += compare_fit(fitted, rc_file)
    kept = set(CELL_LISTS) | set(CELL_CLASSES)
    replaced = {extra.partition('=')[0].removeprefix('platform/') for extra in extras}
    left_out = sorted(files_under(platform) - set(read) - kept - replaced)
    print(f'platform: {len(read)} files read by the run, {len(kept)} cell lists kept beside them, '
          f'{len(replaced)} delivered from the project, {len(left_out)} files of the generated platform left out:')
    for name in left_out:
        print(f'    {name}')
    for fault in faults:
        print(f'FAIL {fault}')
    return 1 if faults else 0


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == 'list':
        return list_read(sys.argv[2], sys.argv[3:])
    if len(sys.argv) >= 5 and sys.argv[1] == 'check':
        extras = sys.argv[6:] if len(sys.argv) > 5 and sys.argv[5] == '--extra' else []
        return check(sys.argv[2], sys.argv[3], sys.argv[4], extras)
    sys.exit(__doc__)


if __name__ == '__main__':
    sys.exit(main())
