#!/usr/bin/env python3
# usage: equiv_points_cut.py NETLIST REFERENCE LIBERTY INSTANCE OUTPUT [--input PORT=SOURCE].. [--mutate REGISTER]
# a SOURCE is a top-level input, a register of the block, or @clear for the root of the instance's clear buffers.
import re
import sys
from collections import deque


def fail(message):
    sys.exit(f'equiv_points_cut: {message}')


def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and depth == 1:
            cell = cells.setdefault(match.group(1), {'pins': {}, 'kind': 'logic', 'clear': None, 'clear_value': None})
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell is not None and depth == 2:
            pin = match.group(2)
            cell['pins'][pin] = {'direction': None, 'function': None}
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            cell['pins'][pin]['direction'] = match.group(1)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin is not None and depth == 3:
            cell['pins'][pin]['function'] = match.group(1).strip()
        if cell is not None:
            if re.match(r'\s*ff\s*\(', line):
                cell['kind'] = 'register'
            elif re.match(r'\s*latch\s*\(', line):
                cell['kind'] = 'latch'
            elif re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                cell['kind'] = 'clock gate'
            match = re.match(r'\s*(clear|preset)\s*:\s*"(\w+)\'?"', line)
            if match:
                cell['clear'] = match.group(2)
                cell['clear_value'] = 0 if match.group(1) == 'clear' else 1
        depth += line.count('{') - line.count('}')
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    return cells


def read_name(text, position):
    if text[position] == '\\':
        end = position
        while not text[end].isspace():
            end += 1
        return text[position:end] + ' ', end
    match = re.compile(r"[\w\[\]:'.]+").match(text, position)
    if not match:
        fail(f'unreadable name at "{text[position:position + 40]}"')
    return match.group(0), match.end()


def skip_space(text, position):
    while text[position].isspace():
        position += 1
    return position


def module_body(path, top=None):
    text = open(path).read()
    start = re.search(r'^module\s+(' + (re.escape(top) if top else r'\w+') + r')\s*\(', text, re.M)
    if not start:
        fail(f'{path}: no module {top or ""}')
    return start.group(1), text[start.end():text.index('endmodule', start.end())]


def bits_of(width):
    if not width:
        return [None]
    high, low = map(int, width[1:-1].split(':'))
    return list(range(min(high, low), max(high, low) + 1))


def read_netlist(path):
    top, body = module_body(path, 'scppm_channel')
    if re.search(r'^\s*assign\b', body, re.M):
        fail(f'{path}: assign statements are not read')
    inputs = set()
    for width, names in re.findall(r'^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            inputs.update(name.strip() if bit is None else f'{name.strip()}[{bit}]' for bit in bits_of(width))

    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', body, re.M):
        if match.group(1) in ('input', 'output', 'inout', 'wire'):
            continue
        name = match.group(2) + (' ' if match.group(2).startswith('\\') else '')
        pins = {}
        position = match.end()
        while True:
            while body[position].isspace() or body[position] == ',':
                position += 1
            if body[position] == ')':
                break
            if body[position] != '.':
                fail(f'{path}: unreadable connection of {name}')
            pin, position = read_name(body, position + 1)
            position = skip_space(body, position)
            if body[position] != '(':
                fail(f'{path}: unreadable pin {pin} of {name}')
            position = skip_space(body, position + 1)
            if body[position] == ')':
                net = None
            elif body[position] == '{':
                # a macro's bus, which no cut reads through
                end = body.index('}', position)
                net = tuple(body[position + 1:end].split(','))
                position = skip_space(body, end + 1)
            else:
                net, position = read_name(body, position)
                position = skip_space(body, position)
            if body[position] != ')':
                fail(f'{path}: pin {pin} of {name} holds more than one net')
            pins[pin] = net
            position += 1
        instances[name] = (match.group(1), pins)
    return inputs, instances


def read_ports(path):
    module, body = module_body(path)
    ports = []
    for direction, width, name in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;', body, re.M):
        ports.append((direction, width, name, [name if bit is None else f'{name}[{bit}]' for bit in bits_of(width)]))
    return module, ports


netlist, reference, liberty, instance, output = sys.argv[1:6]
options = sys.argv[6:]
sources = {}
mutate = None
while options:
    if options[0] == '--input' and len(options) > 1 and '=' in options[1]:
        port, source = options[1].split('=', 1)
        sources[port] = source
    elif options[0] == '--mutate' and len(options) > 1:
        mutate = options[1]
    else:
        fail(f'unknown option {options[0]}')
    options = options[2:]

library = read_liberty(liberty)
top_inputs, instances = read_netlist(netlist)
module, ports = read_ports(reference)
prefix = '\\' + instance + '.'

# drivers, and the instance's own cells, which keep its name
drivers = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if isinstance(net, str) and library.get(cell, {'pins': {}})['pins'].get(pin, {}).get('direction') == 'output':
            if net in drivers:
                fail(f'net {net} has several drivers')
            drivers[net] = name
own = {name for name in instances if name.startswith(prefix)}
if not own:
    fail(f'no cell of {instance} in {netlist}')
for name in own:
    if library.get(instances[name][0], {}).get('kind') not in ('register', 'clock gate'):
        fail(f'{name.strip()} is neither a register nor a clock gate')


def kind(name):
    return library[instances[name][0]]['kind'] if instances[name][0] in library else 'macro'


def input_nets(name):
    cell, pins = instances[name]
    return [net for pin, net in pins.items()
            if isinstance(net, str) and library[cell]['pins'].get(pin, {}).get('direction') == 'input']


def register_of(source):
    found = [name for name in instances if name.startswith(source + '$') and kind(name) == 'register']
    return found[0] if len(found) == 1 else None


def register_output(name):
    # a register that resets to 1 in the RTL ($_DFF_PP1_, $_DFFE_PN1P_ ..) on a cell that clears to 0 holds
    # the complement, and so does its IQN pin
    cell, pins = instances[name]
    match = re.search(r'\$_DFFE?_[NP][NP]([01])', name)
    complemented = bool(match) and library[cell]['clear_value'] not in (None, int(match.group(1)))
    for pin, net in pins.items():
        function = library[cell]['pins'].get(pin, {}).get('function')
        if function in ('IQ', 'IQN') and isinstance(net, str):
            return net, pin, complemented != (function == 'IQN')
    fail(f'register {name.strip()} drives no net')


# the clear pins of the instance's registers, followed back through buffers to one root
clear_roots = set()
for name in own:
    cell, pins = instances[name]
    if library[cell]['clear'] is None:
        continue
    net = pins[library[cell]['clear']]
    while net in drivers and re.match(r'sg13g2_buf_\d+$', instances[drivers[net]][0]):
        net = instances[drivers[net]][1]['A']
    clear_roots.add(net)
if len(clear_roots) > 1:
    fail(f'the clear pins of {instance} have {len(clear_roots)} roots')

# stop points: each input bit of the reference at the net of its source
stops = {}
described = {}
for direction, width, port, bits in ports:
    if direction != 'input':
        continue
    if port not in sources:
        fail(f'no source for input {port}')
    for target in bits:
        source = sources[port] + target[len(port):]
        if sources[port] == '@clear':
            if len(bits) != 1 or not clear_roots:
                fail('@clear needs a one-bit input and registers with a clear pin')
            net = next(iter(clear_roots))
            stops[net] = (target, False)
            described[net] = f'{net.strip()}, root of the clear buffers' + (
                f', output of {instances[drivers[net]][0]}' if net in drivers else '')
        elif source in top_inputs:
            stops[source] = (target, False)
            described[source] = f'port {source}'
        elif register := register_of('\\' + source):
            net, pin, complemented = register_output(register)
            stops[net] = (target, complemented)
            described[net] = f'{pin} of {register.strip()}' + (', complemented' if complemented else '')
        else:
            fail(f'source {source} of {target} is neither a top-level input nor one register')

# the cone: from every input pin of the instance's cells back to the stop points
cone = set(own)
queue = deque(own)
unbounded = set()
while queue:
    for net in input_nets(queue.popleft()):
        if net in stops or net.startswith("1'b"):
            continue
        driver = drivers.get(net)
        if driver in cone:
            continue
        if driver is None or kind(driver) != 'logic':
            unbounded.add(net.strip())
        else:
            cone.add(driver)
            queue.append(driver)
if unbounded:
    fail('the cone reaches nets that are no source: ' + ', '.join(sorted(unbounded)[:10]))

# outputs: the instance's registers of the same names
outputs = {}
for direction, width, port, bits in ports:
    if direction != 'output':
        continue
    for target in bits:
        register = register_of(prefix + target)
        if register is None or register not in own:
            fail(f'output {target} is not one register of {instance}')
        net, pin, complemented = register_output(register)
        outputs[target] = (net, complemented)

# the wrong change of the negative check: the XOR nearest to the register's D pin becomes an XNOR
if mutate:
    register = register_of(prefix + mutate)
    if register is None:
        fail(f'no register {mutate} to mutate')
    queue = deque([register])
    seen = {register}
    changed = None
    while queue and not changed:
        for net in input_nets(queue.popleft()):
            driver = drivers.get(net)
            if driver in cone and driver not in seen and driver not in own:
                if instances[driver][0] == 'sg13g2_xor2_1':
                    changed = driver
                    break
                seen.add(driver)
                queue.append(driver)
    if not changed:
        fail(f'no XOR in the cone of {mutate}')
    pins = {('Y' if pin == 'X' else pin): net for pin, net in instances[changed][1].items()}
    instances[changed] = ('sg13g2_xnor2_1', pins)
    print(f'mutated: {changed.strip()} in the cone of {mutate} is now sg13g2_xnor2_1')

# the cut, as a module with the reference's ports; the instance's cells lose the instance path
nets = set()
for name in cone:
    nets.update(net for net in instances[name][1].values() if net and not net.startswith("1'b"))
lines = [f'module {module}(' + ', '.join(port for _, _, port, _ in ports) + ');']
for direction, width, port, bits in ports:
    lines.append(f'  {direction} {width + " " if width else ""}{port};')
for net in sorted(nets):
    lines.append(f'  wire {net};')
for net, (target, complemented) in sorted(stops.items()):
    if net in nets:
        lines.append(f'  assign {net} = {"~" if complemented else ""}{target};')
for target, (net, complemented) in sorted(outputs.items()):
    lines.append(f'  assign {target} = {"~" if complemented else ""}{net};')
for name in sorted(cone):
    cell, pins = instances[name]
    if name in own:
        name = '\\' + name[len(prefix):]
    connections = ', '.join(f'.{pin}({net or ""})' for pin, net in pins.items())
    lines.append(f'  {cell} {name} ({connections});')
lines.append('endmodule')
open(output, 'w').write('\n'.join(lines) + '\n')

registers = sum(1 for name in own if kind(name) == 'register')
print(f'cut: {len(cone)} cells, of which {registers} registers and {len(own) - registers} clock gates of {instance}')
for net, (target, complemented) in sorted(stops.items(), key=lambda item: item[1][0]):
    print(f'  input {target:16} <- {described[net]} ({"read" if net in nets else "not read"})')
