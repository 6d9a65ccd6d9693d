#!/usr/bin/env python3
"""Compare two SPEF files net by net: the same nets, nodes, capacitances and resistances within rounding.

usage: handoff_spef_compare.py [--design NAME] HANDED_OFF.spef REFERENCE.spef
With --design the handed-off file must name the design NAME, and the reference's *DESIGN line is not compared.
"""
import sys

# SPEF values carry six significant digits, so equal extractions agree to half a unit in the sixth
RELATIVE = 5e-6
ABSOLUTE = 1e-9


def read(path):
    header, names, nets = {}, {}, {}
    section, net = 'header', None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if section == 'header' and key in ('*C_UNIT', '*R_UNIT', '*T_UNIT', '*DESIGN', '*DIVIDER', '*DELIMITER'):
                header[key] = ' '.join(fields[1:])
            if key == '*NAME_MAP':
                section = 'names'
            elif key in ('*PORTS', '*POWER_NETS', '*GROUND_NETS'):
                section = 'other'
            elif key == '*D_NET':
                name = names.get(fields[1], fields[1])
                net = nets[name] = {'total': float(fields[2]), 'cap': {}, 'res': {}}
                section = 'net'
            elif key == '*CONN':
                section = 'conn'
            elif key == '*CAP':
                section = 'cap'
            elif key == '*RES':
                section = 'res'
            elif key == '*END':
                section, net = 'other', None
            elif section == 'names' and key.startswith('*') and len(fields) == 2:
                names[key] = fields[1]
            elif section == 'cap' and len(fields) in (3, 4):
                nodes = tuple(sorted(expand(names, node) for node in fields[1:-1]))
                net['cap'][nodes] = net['cap'].get(nodes, 0.0) + float(fields[-1])
            elif section == 'res' and len(fields) == 4:
                nodes = tuple(sorted(expand(names, node) for node in fields[1:3]))
                net['res'][nodes] = net['res'].get(nodes, 0.0) + float(fields[3])
            elif section in ('cap', 'res'):
                sys.exit(f'{path}:{number}: unreadable line: {line.strip()}')
    if '*C_UNIT' not in header or not nets:
        sys.exit(f'{path}: no C_UNIT line or no nets')
    return header, nets


def expand(names, node):
    if not node.startswith('*'):
        return node
    base, _, pin = node.partition(':')
    name = names.get(base, base)
    return f'{name}:{pin}' if pin else name


def close(a, b):
    return abs(a - b) <= ABSOLUTE + RELATIVE * max(abs(a), abs(b))


def main():
    arguments = sys.argv[1:]
    design = None
    if arguments[:1] == ['--design'] and len(arguments) > 1:
        design = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    handed_off, reference = arguments
    header_a, nets_a = read(handed_off)
    header_b, nets_b = read(reference)
    faults = []
    if design is not None:
        print(f'spef: *DESIGN {header_a.get("*DESIGN")} in {handed_off}, {header_b.get("*DESIGN")} in {reference}')
        if header_a.get('*DESIGN') != f'"{design}"':
            faults.append(f'header *DESIGN: {header_a.get("*DESIGN")}, not "{design}"')
        header_a.pop('*DESIGN', None)
        header_b.pop('*DESIGN', None)
    for key in sorted(set(header_a) | set(header_b)):
        if header_a.get(key) != header_b.get(key):
            faults.append(f'header {key}: {header_a.get(key)} against {header_b.get(key)}')
    only_a = sorted(set(nets_a) - set(nets_b))
    only_b = sorted(set(nets_b) - set(nets_a))
    if only_a:
        faults.append(f'{len(only_a)} nets only in {handed_off}, such as {only_a[:3]}')
    if only_b:
        faults.append(f'{len(only_b)} nets only in {reference}, such as {only_b[:3]}')
    worst = {'total': 0.0, 'cap': 0.0, 'res': 0.0}
    values = 0
    for name in sorted(set(nets_a) & set(nets_b)):
        a, b = nets_a[name], nets_b[name]
        pairs = [('total', a['total'], b['total'])]
        for kind in ('cap', 'res'):
            if set(a[kind]) != set(b[kind]):
                faults.append(f'{name}: {kind} nodes differ')
                continue
            pairs += [(kind, a[kind][nodes], b[kind][nodes]) for nodes in a[kind]]
        for kind, x, y in pairs:
            values += 1
            if max(abs(x), abs(y)) > 0:
                worst[kind] = max(worst[kind], abs(x - y) / max(abs(x), abs(y)))
            if not close(x, y):
                faults.append(f'{name}: {kind} {x} against {y}')
    print(f'spef: {handed_off} against {reference}')
    print(f'spef: C_UNIT {header_a["*C_UNIT"]} and {header_b["*C_UNIT"]}, {len(nets_a)} and {len(nets_b)} nets, '
          f'{values} values compared; largest relative difference: total C {worst["total"]:.2e}, '
          f'C {worst["cap"]:.2e}, R {worst["res"]:.2e}')
    for fault in faults[:20]:
        print(f'FAIL {fault}')
    if len(faults) > 20:
        print(f'FAIL and {len(faults) - 20} more')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
