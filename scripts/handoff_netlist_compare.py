#!/usr/bin/env python3
"""Compare structural Verilog netlists: the same ports and the same instances with the same connections.

usage: handoff_netlist_compare.py [--renamed-from NAME] HANDED_OFF.v OTHER.v ...
Instances without connections (fill cells) are left out, and so are declarations of wires and their order.
With --renamed-from the other netlists' module is NAME, whatever the handed-off module is called.
"""
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].rstrip()
    return name


def read(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit(f'{path}: no module')
    body = module.group(3)
    ports = {(name, direction, (width or '').strip()) for direction, width, name in DECLARATION.findall(body)}
    assigns = {tuple(normal(side) for side in pair)
               for pair in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;', body, re.M)}
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        connections = tuple(sorted((pin, normal(net)) for pin, net in PIN.findall(pins.strip())))
        if connections:
            instances[normal(name)] = (cell, connections)
    if not ports or not instances:
        sys.exit(f'{path}: no ports or no instances')
    return module.group(1), ports, assigns, instances


def main():
    arguments = sys.argv[1:]
    renamed_from = None
    if arguments[:1] == ['--renamed-from'] and len(arguments) > 1:
        renamed_from = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    reference_path = arguments[0]
    handed_off_top, ports, assigns, instances = read(reference_path)
    top = renamed_from or handed_off_top
    print(f'netlist: {reference_path}: module {handed_off_top}, {len(ports)} port declarations, '
          f'{len(instances)} connected instances, {len(assigns)} assigns')
    if renamed_from:
        print(f'netlist: the other netlists must name the module {renamed_from}')
    faults = 0
    for path in arguments[1:]:
        other_top, other_ports, other_assigns, other_instances = read(path)
        differences = []
        if other_top != top:
            differences.append(f'module {other_top} in place of {top}')
        if other_ports != ports:
            differences.append(f'ports differ: {sorted(ports ^ other_ports)[:4]}')
        if other_assigns != assigns:
            differences.append(f'assigns differ: {sorted(assigns ^ other_assigns)[:4]}')
        missing = sorted(set(instances) - set(other_instances))
        extra = sorted(set(other_instances) - set(instances))
        changed = sorted(name for name in set(instances) & set(other_instances)
                         if instances[name] != other_instances[name])
        if missing:
            differences.append(f'{len(missing)} instances missing, such as {missing[:3]}')
        if extra:
            differences.append(f'{len(extra)} instances extra, such as {extra[:3]}')
        if changed:
            differences.append(f'{len(changed)} instances with other cells or connections, such as {changed[:3]}')
        verdict = 'equal' if not differences else 'DIFFERENT'
        print(f'netlist: {path}: {len(other_instances)} connected instances, {verdict}')
        for line in differences:
            print(f'FAIL {path}: {line}')
        faults += bool(differences)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
