#!/usr/bin/env python3
"""Compare the timing models' port slacks with the block's own at the same corner and budgets.

usage: handoff_timing_compare.py [--floor NS] MODE:CORNER:BLOCK.tsv:MODEL.tsv:MODEL.lib ...
"""
import argparse
import fnmatch
import re
import sys

GROUPS = {
    'func': [
        ('tag inputs', 'input', ['tag_time[*]', 'tag_valid[*]']),
        ('frame inputs', 'input', ['frm_tready']),
        ('frame outputs', 'output', ['frm_tdata[*]', 'frm_tuser[*]', 'frm_tlast', 'frm_tvalid']),
        ('AXI4-Lite inputs', 'input', ['axil_*']),
        ('AXI4-Lite outputs', 'output', ['axil_*']),
        ('scan inputs', 'input', ['scan_in[*]']),
        ('scan outputs', 'output', ['scan_out[*]']),
    ],
    'shift': [
        ('scan inputs', 'input', ['scan_in[*]']),
        ('scan outputs', 'output', ['scan_out[*]']),
    ],
}

# Reasons for ports that no group compares. A port of the block that is neither grouped nor listed here fails.
LEFT_OUT = [
    (['clk_core', 'clk_ctrl'], 'clocks: their latency is in every arc'),
    (['scan_en', 'scan_mode'], 'held by case analysis in both modes'),
    (['rst_core_n', 'rst_ctrl_n'], 'bounded by set_max_delay -ignore_clock_latency, which a check arc at the clock pin cannot hold'),
    (['VDD', 'VSS'], 'supplies'),
]

# Variables of the model's tables and the range that the SDC's driver (sg13g2_buf_2) and load (20 fF) put each
# in: the data and clock pins see 0.01 to 0.10 ns at either corner, and the outputs 20 fF plus the pin's own.
OPERATING_RANGE = {
    'input_net_transition': (0.0, 0.0966),
    'related_pin_transition': (0.0, 0.0966),
    'constrained_pin_transition': (0.0, 0.0966),
    'total_output_net_capacitance': (0.0, 0.039),
}


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4 or fields[2] not in ('setup', 'hold'):
                sys.exit(f'{path}:{number}: unreadable line: {line.strip()}')
            port, direction, check, slack = fields
            slacks[port, check] = (direction, None if slack == 'none' else float(slack))
    if not slacks:
        sys.exit(f'{path}: no ports')
    return slacks


def interpolation_bound(xs, ys, low, high):
    """Largest error of a straight line between table points over [low, high], from the second differences."""
    worst = 0.0
    for i in range(len(xs) - 1):
        if xs[i + 1] <= low or xs[i] >= high:
            continue
        curvature = 0.0
        for j in (i - 1, i):
            if j >= 0 and j + 2 < len(xs):
                a, b, c = xs[j:j + 3]
                fa, fb, fc = ys[j:j + 3]
                curvature = max(curvature, abs(2 * ((fc - fb) / (c - b) - (fb - fa) / (b - a)) / (c - a)))
        worst = max(worst, (xs[i + 1] - xs[i]) ** 2 / 8 * curvature)
    return worst


def model_bounds(path):
    """Interpolation bound of each pin's delay and check tables, in ns."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        variables = [name for _, name in re.findall(r'variable_(\d) : (\w+);', match.group(2))]
        indices = [[float(x) for x in values.split(',')]
                   for _, values in re.findall(r'index_(\d)\("([^"]*)"\)', match.group(2))]
        templates[match.group(1)] = (variables, indices)
    bounds = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        worst = 0.0
        for table in re.finditer(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\((.*?)\);',
                                 pin.group(2), re.S):
            if table.group(2) not in templates:
                continue
            variables, indices = templates[table.group(2)]
            rows = [[float(x) for x in row.split(',')] for row in re.findall(r'"([^"]*)"', table.group(3))]
            total = 0.0
            for axis, variable in enumerate(variables):
                if variable not in OPERATING_RANGE:
                    sys.exit(f'{path}: table variable {variable} has no operating range')
                low, high = OPERATING_RANGE[variable]
                if axis == 0 and len(rows) > 1:
                    total += max(interpolation_bound(indices[0], [row[k] for row in rows], low, high)
                                 for k in range(len(rows[0])))
                elif axis == 0:
                    total += interpolation_bound(indices[0], rows[0], low, high)
                else:
                    total += max(interpolation_bound(indices[1], row, low, high) for row in rows)
            worst = max(worst, total)
        bounds[pin.group(1)] = worst
    if not bounds:
        sys.exit(f'{path}: no pins')
    return bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--floor', type=float, default=0.005)
    parser.add_argument('runs', nargs='+')
    arguments = parser.parse_args()

    misses = 0
    for run in arguments.runs:
        mode, corner, block_path, model_path, library_path = run.split(':')
        block = read_slacks(block_path)
        model = read_slacks(model_path)
        bounds = model_bounds(library_path)
        grouped = set()
        print(f'{mode} {corner}: block {block_path}, model {model_path}')
        print(f'  {"group":<20} {"check":<6} {"ports":>5} {"block worst":>12} {"model worst":>12} '
              f'{"largest diff":>13} {"tolerance":>10}  result')
        for name, direction, patterns in GROUPS[mode]:
            ports = sorted({port for port, _ in block
                            if block[port, 'setup'][0] == direction
                            and any(fnmatch.fnmatchcase(port, p.replace('[*]', '[[]*[]]')) for p in patterns)})
            grouped.update(ports)
            if not ports:
                print(f'  {name:<20} no ports in the block: MISS')
                misses += 1
                continue
            for check in ('setup', 'hold'):
                largest, worst_tolerance, failed, timed = 0.0, 0.0, [], 0
                block_worst = model_worst = None
                for port in ports:
                    block_slack = block[port, check][1]
                    if (port, check) not in model:
                        failed.append(f'{port} missing from the model session')
                        continue
                    model_slack = model[port, check][1]
                    if block_slack is None and model_slack is None:
                        continue
                    if block_slack is None or model_slack is None:
                        failed.append(f'{port} timed in one view only (block {block_slack}, model {model_slack})')
                        continue
                    if port not in bounds:
                        failed.append(f'{port} has no pin in {library_path}')
                        continue
                    timed += 1
                    tolerance = arguments.floor + bounds[port]
                    difference = model_slack - block_slack
                    block_worst = block_slack if block_worst is None else min(block_worst, block_slack)
                    model_worst = model_slack if model_worst is None else min(model_worst, model_slack)
                    if abs(difference) > abs(largest):
                        largest = difference
                    worst_tolerance = max(worst_tolerance, tolerance)
                    if abs(difference) > tolerance:
                        failed.append(f'{port} {check}: block {block_slack:.5f}, model {model_slack:.5f}, '
                                      f'difference {difference:+.5f} over {tolerance:.5f}')
                if timed == 0:
                    failed.append('no port of the group is timed in either view')
                result = 'MISS' if failed else 'ok'
                print(f'  {name:<20} {check:<6} {timed:>5} '
                      f'{"-" if block_worst is None else f"{block_worst:.4f}":>12} '
                      f'{"-" if model_worst is None else f"{model_worst:.4f}":>12} '
                      f'{largest:>+13.4f} {worst_tolerance:>10.4f}  {result}')
                for line in failed[:10]:
                    print(f'      {line}')
                if len(failed) > 10:
                    print(f'      and {len(failed) - 10} more')
                misses += bool(failed)
        for port in sorted({port for port, _ in block}):
            if port in grouped or mode != 'func':
                continue
            if not any(port in names for names, _ in LEFT_OUT):
                print(f'  {port}: in no group and not listed as left out: MISS')
                misses += 1
        print()
    for names, reason in LEFT_OUT:
        print(f'not compared: {", ".join(names)} ({reason})')
    if misses:
        print(f'timing models: {misses} misses')
        return 1
    print('timing models: every group within tolerance')
    return 0


if __name__ == '__main__':
    sys.exit(main())
