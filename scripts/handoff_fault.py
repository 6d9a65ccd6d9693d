#!/usr/bin/env python3
"""Write a copy of a hand-off view with one planted fault, for the checks that must then fail.

usage: handoff_fault.py gds SOURCE TARGET         one shape of the top cell moved by 0.1 um
       handoff_fault.py lef SOURCE TARGET         one pin shape moved by 0.1 um
       handoff_fault.py sdc SOURCE TARGET         one input budget 10 ps longer
       handoff_fault.py netlist SOURCE TARGET     inputs A and B_N of one sg13g2_nor2b_1 swapped
       handoff_fault.py spef SOURCE TARGET        one ground capacitance 1% larger
       handoff_fault.py lib SOURCE TARGET NAME    the cell named NAME
       handoff_fault.py text SOURCE TARGET        a line added at the end
"""
import re
import struct
import sys


def fault_gds(data):
    records, position = [], 0
    while position < len(data):
        length, kind = struct.unpack('>HB', data[position:position + 3])
        records.append((position, length, kind))
        position += length
    names = {}
    referenced = set()
    cell = None
    for position, length, kind in records:
        text = data[position + 4:position + length].rstrip(b'\0')
        if kind == 0x06:
            cell = text.decode('ascii')
            names.setdefault(cell, position)
        elif kind == 0x12:
            referenced.add(text.decode('ascii'))
    top = [name for name in names if name not in referenced]
    if len(top) != 1:
        sys.exit(f'top cells {top}')
    inside, boundary = False, False
    for position, length, kind in records:
        if kind == 0x06:
            inside = data[position + 4:position + length].rstrip(b'\0').decode('ascii') == top[0]
        elif inside and kind == 0x08:
            boundary = True
        elif inside and boundary and kind == 0x10:
            points = list(struct.unpack(f'>{(length - 4) // 4}i', data[position + 4:position + length]))
            points[0::2] = [x + 100 for x in points[0::2]]
            body = struct.pack(f'>{len(points)}i', *points)
            print(f'gds: the first boundary of {top[0]} moved by 100 database units in x')
            return data[:position + 4] + body + data[position + length:]
    sys.exit(f'no boundary in {top[0]}')


def fault_lef(text):
    match = re.search(r'^(\s*PIN\s+(\S+).*?^\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)', text, re.M | re.S)
    if not match:
        sys.exit('no pin shape')
    left, right = float(match.group(3)) + 0.1, float(match.group(5)) + 0.1
    print(f'lef: the first shape of pin {match.group(2)} moved by 0.1 um in x')
    return text[:match.start(3)] + f'{left:.3f}' + match.group(4) + f'{right:.3f}' + text[match.end(5):]


def fault_sdc(text):
    match = re.search(r'^set_input_delay (\S+)', text, re.M)
    if not match:
        sys.exit('no set_input_delay')
    value = float(match.group(1)) + 0.010
    print(f'sdc: the first input budget {match.group(1)} made {value:.4f}')
    return text[:match.start(1)] + f'{value:.4f}' + text[match.end(1):]


def fault_netlist(text):
    match = re.search(r'^\s*sg13g2_nor2b_1\s+(\S+)\s*\((.*?)\);', text, re.M | re.S)
    if not match:
        sys.exit('no sg13g2_nor2b_1')
    pins = re.sub(r'\.(A|B_N)\(', lambda pin: '.' + ('B_N' if pin.group(1) == 'A' else 'A') + '(', match.group(2))
    print(f'netlist: inputs A and B_N of {match.group(1)} swapped')
    return text[:match.start(2)] + pins + text[match.end(2):]


def fault_spef(text):
    match = re.search(r'^\*CAP\n\d+ (\S+) ([0-9.eE+-]+)$', text, re.M)
    if not match:
        sys.exit('no ground capacitance')
    value = float(match.group(2)) * 1.01
    print(f'spef: ground capacitance of node {match.group(1)} made {value:.6g} from {match.group(2)}')
    return text[:match.start(2)] + f'{value:.6g}' + text[match.end(2):]


def fault_lib(text, name):
    text, count = re.subn(r'^(\s*cell\s*\(\s*"?)[^")\s]+', lambda match: match.group(1) + name, text, count=1, flags=re.M)
    if count != 1:
        sys.exit('no cell')
    print(f'lib: the cell named {name}')
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:4]
    if kind == 'gds':
        open(target, 'wb').write(fault_gds(open(source, 'rb').read()))
        return 0
    text = open(source).read()
    if kind == 'lef':
        text = fault_lef(text)
    elif kind == 'sdc':
        text = fault_sdc(text)
    elif kind == 'netlist':
        text = fault_netlist(text)
    elif kind == 'spef':
        text = fault_spef(text)
    elif kind == 'lib' and len(sys.argv) == 5:
        text = fault_lib(text, sys.argv[4])
    elif kind == 'text':
        text += '\n'
        print(f'text: a line added at the end of {source}')
    else:
        sys.exit(__doc__)
    open(target, 'w').write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
