#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CLOCK_GATE = "tb/models/sg13g2_slgcp_1.v"
BENCH = "tests/scan/scan_shift_tb.sv"
CHAINS = 4
FANOUT_LIMIT = 8
TIME_LIMIT = 1800


def read_order(path):
    lengths = collections.Counter()
    members = collections.defaultdict(list)
    with open(path) as order:
        for number, line in enumerate(order, 1):
            fields = line.split()
            if len(fields) == 3 and fields[2] == "latch":
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"scan shift: {path}:{number}: cannot read '{line.rstrip()}'")
            lengths[int(fields[0])] += 1
            members[int(fields[0])].append(fields[1].replace("\\", ""))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan shift: {path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)], members


def read_cells(text):
    """Instances as (cell, name, {pin: net}), and the loads of every net."""
    cells = []
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        cells.append((match.group(1), match.group(2), pins))
        if re.match(r"sg13g2_(antennanp|fill|decap)", match.group(1)):
            continue
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"):
                loads[net].append(len(cells) - 1)
    return cells, loads


def scan_enable_tree(cells, loads):
    """Buffers, depth, largest fanout and the scan enable pins that the tree reaches with the right polarity."""
    buffers = depth = fanout = 0
    reached = set()
    front = [("scan_en", False, 0)]
    while front:
        net, inverted, level = front.pop()
        depth = max(depth, level)
        fanout = max(fanout, len(loads[net]))
        for index in loads[net]:
            cell, name, pins = cells[index]
            if re.match(r"sg13g2_(buf|inv)_", cell) and pins.get("A") == net:
                buffers += 1
                output = pins.get("X", pins.get("Y"))
                front.append((output, inverted != cell.startswith("sg13g2_inv"), level + 1))
            elif pins.get("SCE") == net and not inverted:
                reached.add(index)
    wanted = {index for index, (cell, name, pins) in enumerate(cells) if "SCE" in pins}
    return buffers, depth, fanout, reached, wanted


def spare_flops(cells):
    """Spare scan flops whose clock is tied: on no chain, so left out of the shift."""
    ties = {pins.get("L_LO", pins.get("L_HI")) for cell, name, pins in cells if cell in ("sg13g2_tielo", "sg13g2_tiehi")}
    return {index for index, (cell, name, pins) in enumerate(cells)
            if name.lstrip("\\").startswith("spare_") and "SCE" in pins
            and (pins.get("CLK") in ties or re.fullmatch(r"1'b[01]", pins.get("CLK", "")))}


def untie_spare_clock(netlist, cells, spares, output):
    """Copy the netlist with the first spare flop's clock on the clock of the first chained register."""
    index = min(spares)
    name = cells[index][1]
    clock = next(pins["CLK"] for number, (cell, other, pins) in enumerate(cells)
                 if "SCE" in pins and number not in spares)
    with open(netlist) as source:
        text = source.read()
    match = re.search(r"\b\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    pins = re.sub(r"\.CLK\s*\([^()]*\)", f".CLK({clock})", match.group(1), count=1)
    with open(output, "w") as copy:
        copy.write(text[:match.start(1)] + pins + text[match.end(1):])
    return name


def cut_chain(netlist, members, chain, output):
    """Copy the netlist with the scan input of the chain's middle register tied low."""
    name = members[chain][len(members[chain]) // 2]
    with open(netlist) as source:
        text = source.read()
    identifier = re.escape(name) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape("\\" + name)
    match = re.search(r"\b\w+\s+" + identifier + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan shift: register {name} not found in {netlist}")
    pins = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", match.group(1), count=1)
    if pins == match.group(1):
        sys.exit(f"scan shift: register {name} has no SCD pin")
    with open(output, "w") as copy:
        copy.write(text[:match.start(1)] + pins + text[match.end(1):])
    return name


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a layout netlist")
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by flow/scan_stitch.tcl")
    parser.add_argument("work", help="folder for the log")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="cut this chain in a copy of the netlist; the check must then fail")
    parser.add_argument("--untie-spare-clock", action="store_true",
                        help="clock a spare flop in a copy of the netlist; the check must then fail")
    arguments = parser.parse_args()
    simulate = os.environ.get("SIMULATE", "tools/simulate.sh")

    for path in [arguments.netlist, arguments.order, BENCH, CLOCK_GATE] + CELLS + SRAM:
        if not os.path.isfile(path):
            sys.exit(f"scan shift: missing {path}")
    os.makedirs(arguments.work, exist_ok=True)
    lengths, members = read_order(arguments.order)

    # every scan register of the netlist is on a chain, and scan_en reaches every scan enable through a tree
    netlist = arguments.netlist
    with open(netlist) as source:
        cells, loads = read_cells(source.read())
    if arguments.untie_spare_clock:
        spares = spare_flops(cells)
        if not spares:
            sys.exit("scan shift: no spare flop to untie")
        netlist = os.path.join(arguments.work, "untied_netlist.v")
        name = untie_spare_clock(arguments.netlist, cells, spares, netlist)
        print(f"scan shift: spare flop {name} clocked in a copy of the netlist")
        with open(netlist) as source:
            cells, loads = read_cells(source.read())
    spares = spare_flops(cells)
    registers = sum(1 for index, (cell, name, pins) in enumerate(cells)
                    if cell.startswith("sg13g2_sdf") and index not in spares)
    buffers, depth, fanout, reached, wanted = scan_enable_tree(cells, loads)
    wanted -= spares
    print(f"scan shift: {len(spares)} spare flops with a tied clock left out")
    print(f"scan shift: scan_en tree of {buffers} buffers, {depth} levels, largest fanout {fanout}, "
          f"{len(reached)} of {len(wanted)} scan enables reached")
    if fanout > FANOUT_LIMIT or reached != wanted:
        sys.exit(f"scan shift: FAIL, scan_en needs a tree with a fanout of at most {FANOUT_LIMIT} "
                 "to every scan enable")
    print(f"scan shift: chains {lengths}, {sum(lengths)} registers listed, {registers} in the netlist")
    if registers != sum(lengths):
        sys.exit("scan shift: FAIL, the netlist and the chain order disagree")
    if max(lengths) - min(lengths) > 1:
        sys.exit("scan shift: FAIL, chain lengths differ by more than one")

    if arguments.cut is not None:
        netlist = os.path.join(arguments.work, "cut_netlist.v")
        name = cut_chain(arguments.netlist, members, arguments.cut, netlist)
        print(f"scan shift: chain {arguments.cut} cut at {name}")

    log = os.path.join(arguments.work, "scan_shift.log" if arguments.cut is None else "scan_shift_cut.log")
    command = [simulate, "scan_shift_tb", log]
    for library in CELLS + SRAM:
        command += ["-l", library]
    command += ["-d", "FUNCTIONAL"]
    command += [argument for chain in range(CHAINS) for argument in ("-p", f"length{chain}={lengths[chain]}")]
    command += [BENCH, CLOCK_GATE, netlist]
    start = time.time()
    try:
        result = subprocess.run(command, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        sys.exit(f"scan shift: FAIL, no result after {TIME_LIMIT} s")
    seconds = time.time() - start

    with open(log) as report:
        lines = report.read().splitlines()
    for line in lines:
        if line.startswith("chain ") or "SCAN SHIFT" in line:
            print("  " + line)
    failed = any("SCAN SHIFT FAIL" in line for line in lines)
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in lines and not failed
    print(f"scan shift: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s, log {log}")

    # the cut must fail its own chain and no other
    if arguments.cut is not None:
        errors = {int(chain): int(count) for chain, count in
                  re.findall(r"^chain (\d+): length .*, (\d+) errors$", "\n".join(lines), re.M)}
        found = failed and len(errors) == CHAINS and all(
            (count > 0) == (chain == arguments.cut) for chain, count in errors.items())
        verdict = "the cut chain was found, as it must be" if found else "FAIL, the cut was not found"
        print(f"scan shift: {verdict}")
        return 0 if found else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
