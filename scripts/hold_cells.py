#!/usr/bin/env python3
"""Hold and delay cells of a routed block by the class of endpoint they serve, with area and power."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["scan shift paths", "SRAM inputs", "ports", "other"]


def read_lefs(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs


def read_def(path):
    masters, ports, nets = {}, {}, {}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if re.match(r"^(COMPONENTS|PINS|NETS)\b", stripped):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            masters[words[1]] = words[2]
        elif section == "PINS":
            direction = re.search(r"\+ DIRECTION (\w+)", " ".join(words))
            ports[words[1]] = direction.group(1) if direction else "INPUT"
        elif section == "NETS":
            text = " ".join(words).split("+")[0]
            nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", text)
    return masters, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--delay-cells", nargs="+", required=True)
    parser.add_argument("--power", help="per-instance power (instance, cell, ..., total_w) of the same layout")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    masters, ports, nets = read_def(args.def_file)
    if not masters or not nets:
        sys.exit(f"hold_cells: no components or nets read from {args.def_file}")
    for master in set(masters.values()):
        if master not in sizes:
            sys.exit(f"hold_cells: no LEF size for {master}")

    def is_hold(name):
        return masters.get(name) in args.delay_cells or name.startswith("hold")

    # driver and loads of each net
    driver, loads = {}, defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif pin in outputs[masters[instance]]:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    output_net, input_net = {}, {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and instance in masters:
                if pin in outputs[masters[instance]]:
                    output_net[instance] = net
                else:
                    input_net.setdefault(instance, net)

    def classify(cell):
        # ends of the chain of hold cells that this one belongs to
        sinks, seen, queue = [], set(), [cell]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(output_net.get(current), []):
                if instance != "PIN" and is_hold(instance):
                    queue.append(instance)
                else:
                    sinks.append((instance, pin))
        source = cell
        while True:
            upstream = driver.get(input_net.get(source))
            if upstream is None or upstream[0] == "PIN" or not is_hold(upstream[0]):
                break
            source = upstream[0]
        upstream = driver.get(input_net.get(source))
        if any(pin == "SCD" or (instance == "PIN" and pin.startswith("scan_")) for instance, pin in sinks) or \
                (upstream and upstream[0] == "PIN" and upstream[1].startswith("scan_")):
            return "scan shift paths"
        if any(instance != "PIN" and masters[instance].startswith("RM_IHPSG13") for instance, pin in sinks):
            return "SRAM inputs"
        if any(instance == "PIN" for instance, pin in sinks) or (upstream and upstream[0] == "PIN"):
            return "ports"
        return "other"

    power = {}
    if args.power:
        with open(args.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[row["instance"]] = float(row["total_w"])
        if not power:
            sys.exit(f"hold_cells: no instance in {args.power}")

    counts = {name: [0, 0, 0.0, 0.0] for name in CLASSES}
    missing_power = 0
    for instance, master in masters.items():
        if not is_hold(instance):
            continue
        entry = counts[classify(instance)]
        entry[0] += 1
        entry[1] += master in args.delay_cells
        entry[2] += sizes[master]
        if args.power:
            if instance not in power:
                missing_power += 1
            entry[3] += power.get(instance, 0.0)
    if missing_power:
        sys.exit(f"hold_cells: {missing_power} hold cells have no power figure in {args.power}")

    print(f"hold and delay cells of {args.run}")
    print(f"{'class':20} {'cells':>7} {'delay':>7} {'area_um2':>10} {'power_uw':>10}")
    total = [0, 0, 0.0, 0.0]
    for name in CLASSES:
        entry = counts[name]
        total = [a + b for a, b in zip(total, entry)]
        print(f"{name:20} {entry[0]:7d} {entry[1]:7d} {entry[2]:10.1f} {entry[3] * 1e6:10.1f}")
    print(f"{'total':20} {total[0]:7d} {total[1]:7d} {total[2]:10.1f} {total[3] * 1e6:10.1f}")
    if not args.power:
        print("power: not given")


if __name__ == "__main__":
    main()
