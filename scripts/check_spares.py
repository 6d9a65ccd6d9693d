#!/usr/bin/env python3
"""Spare clusters of a final DEF: their mix and ties, and a whole cluster within reach of every register."""

import argparse
import collections
import re
import sys
from pathlib import Path

import numpy

from region_area import lef_sizes, read_def, section, unescape

LIMIT_UM = 150.0
MIX = {"sg13g2_inv_2": (2, "low"), "sg13g2_buf_4": (1, "low"), "sg13g2_nand2_1": (2, "high"),
       "sg13g2_nor2_1": (2, "high"), "sg13g2_a21oi_1": (1, "high"), "sg13g2_o21ai_1": (1, "high"),
       "sg13g2_mux2_1": (1, "low"), "sg13g2_xor2_1": (1, "low"), "sg13g2_sdfrbpq_1": (1, "low"),
       "sg13g2_tielo": (1, None), "sg13g2_tiehi": (1, None)}
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
REGISTER = re.compile(r"sg13g2_(sdf|df|dl[hl])")
SPARE = re.compile(r"spare_(\d+)_")


def input_pins(lef_text):
    """Signal input pins of each cell master."""
    pins = collections.defaultdict(set)
    for master, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef_text, re.S | re.M):
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
            if re.search(r"DIRECTION\s+INPUT", pin_body) and not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                pins[master].add(pin)
    return pins


def net_pins(text):
    """Every net's (instance, pin) members."""
    nets = {}
    for entry in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            connections = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)", entry)[0]
            nets[unescape(head.group(1))] = [(unescape(inst), pin) for inst, pin in
                                             re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections) if inst != "PIN"]
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--bad-input", action="store_true",
                        help="move every spare flop to the die's origin in memory; the check must then fail")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    for path in [arguments.def_file, platform / "lef/sg13g2_stdcell.lef"]:
        if not Path(path).is_file():
            sys.exit(f"spares: FAIL, missing {path}")
    lef_text = (platform / "lef/sg13g2_stdcell.lef").read_text()
    sizes = lef_sizes([platform / "lef/sg13g2_stdcell.lef"])
    inputs = input_pins(lef_text)
    text = Path(arguments.def_file).read_text()
    _, components, _ = read_def(arguments.def_file)
    nets = net_pins(text)

    # clusters and their mix
    clusters = collections.defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    failures = []
    if not clusters:
        failures.append("no spare cells")
    for cluster, names in sorted(clusters.items()):
        counts = collections.Counter(components[name]["master"] for name in names)
        if counts != collections.Counter({master: count for master, (count, _) in MIX.items()}):
            failures.append(f"cluster {cluster} holds {dict(counts)}")
    if arguments.bad_input:
        for names in clusters.values():
            for name in names:
                if components[name]["master"] == "sg13g2_sdfrbpq_1":
                    components[name]["x"] = components[name]["y"] = 0.0

    # ties: an unused spare has every input on its own cluster's tie net of the listed level and its output open
    connected = collections.defaultdict(dict)
    for net, members in nets.items():
        for inst, pin in members:
            if SPARE.match(inst):
                connected[inst][pin] = net
    used = set()
    for cluster, names in sorted(clusters.items()):
        ties = {}
        for name in names:
            master = components[name]["master"]
            if master in TIE_PINS:
                ties["low" if master == "sg13g2_tielo" else "high"] = connected[name].get(TIE_PINS[master])
        for name in names:
            master = components[name]["master"]
            if master in TIE_PINS:
                continue
            level = MIX[master][1]
            pins = connected[name]
            tied = all(pins.get(pin) == ties.get(level) and ties.get(level) for pin in inputs[master])
            if not tied or set(pins) != inputs[master]:
                used.add(name)
        for level, net in ties.items():
            foreign = [inst for inst, pin in nets.get(net, []) if SPARE.match(inst) is None or
                       int(SPARE.match(inst).group(1)) != cluster]
            if net is None or foreign:
                failures.append(f"cluster {cluster}: tie {level} net {net} reaches {foreign[:3]}")
    whole = [cluster for cluster, names in sorted(clusters.items()) if not used.intersection(names)]

    area = sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1]
               for names in clusters.values() for name in names)
    print(f"spares: {len(clusters)} clusters, {sum(len(names) for names in clusters.values())} cells, "
          f"{area:.1f} um2, {len(used)} spares used, {len(whole)} clusters whole")
    for name in sorted(used)[:20]:
        print(f"spares: used {name} ({components[name]['master']})")

    # the distance rule: the farthest cell of the nearest whole cluster, by centres
    def centre(name):
        width, height = sizes[components[name]["master"]]
        return components[name]["x"] + width / 2, components[name]["y"] + height / 2

    registers = sorted(name for name, component in components.items()
                       if REGISTER.match(component["master"]) and not SPARE.match(name))
    if not registers:
        failures.append("no registers")
    if registers and whole:
        points = numpy.array([centre(name) for name in registers])
        best = numpy.full(len(registers), numpy.inf)
        for cluster in whole:
            cells = numpy.array([centre(name) for name in clusters[cluster]])
            reach = numpy.abs(points[:, None, :] - cells[None, :, :]).sum(axis=2).max(axis=1)
            best = numpy.minimum(best, reach)
        worst = int(best.argmax())
        far = [registers[index] for index in numpy.flatnonzero(best > LIMIT_UM)]
        print(f"spares: {len(registers)} registers, the farthest {registers[worst]} with its nearest whole cluster "
              f"within {best[worst]:.1f} um (Manhattan, cell centres), {len(far)} beyond {LIMIT_UM:.0f} um")
        for name in far[:10]:
            print(f"spares: no whole cluster within {LIMIT_UM:.0f} um of {name}")
        if far:
            failures.append(f"{len(far)} registers have no whole cluster within {LIMIT_UM:.0f} um")
    elif registers:
        failures.append("no whole cluster")

    for failure in failures:
        print(f"spares: FAIL, {failure}")
    if not failures:
        print("spares: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
