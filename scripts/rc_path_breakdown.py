#!/usr/bin/env python3
"""Stage-by-stage comparison of the paths at both ends of the RC slack correlation."""
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROW = re.compile(r"^\s+(?:(\d+\.\d+)\s+)?(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def run(command, env, log, timeout):
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    if status:
        sys.exit(f"rc_path_breakdown: {command[0]} exited {status}; see {log}")


def parse_report(path):
    """Rows of each path: (side, pin, cell, edge, cap, slew, delay, net driven)."""
    paths, current, side = {}, None, None
    for line in Path(path).read_text().splitlines():
        if line.startswith("PATH "):
            _, start, end = line.split()
            current = paths.setdefault((start, end), {"rows": [], "slack": None, "setup": 0.0})
            side = "launch"
            continue
        if current is None:
            continue
        if "data arrival time" in line:
            side = "capture"
        elif "slack" in line and current["slack"] is None:
            current["slack"] = float(line.split()[0])
        elif "library setup time" in line:
            current["setup"] = float(line.split()[0])
        match = ROW.match(line)
        if match:
            cap, slew, delay, _, edge, pin, cell = match.groups()
            current["rows"].append([side, pin, cell, edge, float(cap) * 1000 if cap else None, float(slew), float(delay), None])
            continue
        match = NET.match(line)
        if match and current["rows"]:
            current["rows"][-1][7] = match.group(1)
    for key, path in paths.items():
        if path["slack"] is None or not path["rows"]:
            sys.exit(f"rc_path_breakdown: no path from {key[0]} to {key[1]} in {path}")
    return paths


def global_routes(log):
    routes, net = {}, None
    for line in Path(log).read_text().splitlines():
        match = re.search(r"Net (\S+) global route wire length: ([\d.]+)um", line)
        if match:
            net = match.group(1)
            routes[net] = {}
            continue
        match = re.match(r"\s+Layer (\S+): ([\d.]+)um", line)
        if match and net:
            routes[net][match.group(1)] = float(match.group(2))
    return routes


def layers_text(lengths):
    return " ".join(f"{layer[-1]}:{lengths.get(layer, 0):.0f}" for layer in LAYERS if lengths.get(layer, 0) >= 0.5) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="the correlation's folder (extracted.tsv, estimated.tsv, nets.tsv, extracted.spef)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--setrc", required=True)
    parser.add_argument("--estimate-db", required=True)
    parser.add_argument("--estimator", required=True)
    parser.add_argument("--estimate-script", required=True)
    parser.add_argument("--count", type=int, default=10, help="paths at each end")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    extracted = {(row["startpoint"], row["endpoint"]): float(row["extracted"]) for row in read_rows(work / "extracted.tsv")}
    estimated = {(row["startpoint"], row["endpoint"]): float(row["estimated"]) for row in read_rows(work / "estimated.tsv")}
    if not extracted or set(extracted) != set(estimated):
        sys.exit("rc_path_breakdown: the correlation's tables are missing or do not match; run make rc-correlation first")
    ranked = sorted(extracted, key=lambda key: estimated[key] - extracted[key])
    chosen = ranked[:args.count] + ranked[-args.count:]
    (work / "paths.txt").write_text("".join(f"{start}\t{end}\n" for start, end in chosen))

    env = dict(os.environ, RC_PLATFORM=str(Path(args.platform).resolve()), RC_DEF=str(Path(args.def_file).resolve()),
               RC_DB=str(Path(args.estimate_db).resolve()), RC_SDC=str(Path(args.sdc).resolve()),
               RC_SETRC=str(Path(args.setrc).resolve()), RC_WORK=str(work), RC_PATHS_TCL=str(HERE / "rc_paths.tcl"))
    run(["openroad", "-threads", str(args.threads), "-no_init", "-exit", str(HERE / "rc_paths_extracted.tcl")],
        env, work / "paths_extracted.log", args.timeout)
    run([args.estimator, "-threads", str(args.threads), "-no_init", "-exit", str(Path(args.estimate_script).resolve())],
        env, work / "paths_estimated.log", args.timeout)
    after = parse_report(work / "paths_extracted.rpt")
    before = parse_report(work / "paths_estimated.rpt")
    routes = global_routes(work / "paths_estimated.log")
    wires = {row["net"]: {layer: float(row[f"length_{layer}"]) for layer in LAYERS} for row in read_rows(work / "nets.tsv")}

    totals = {"launch clock": 0.0, "capture clock": 0.0, "macro output": 0.0, "data cells": 0.0}
    print("Paths at both ends of the slack correlation, slow corner (ns, fF, um)")
    print("Difference is estimated minus extracted slack; each stage's is extracted minus estimated delay, "
          "and each pair of figures is estimated/extracted.\n")
    for key in chosen:
        ext, est = after[key], before[key]
        difference = est["slack"] - ext["slack"]
        print(f"{difference:+.3f}  {key[0]} -> {key[1]}  (estimated {est['slack']:+.3f}, extracted {ext['slack']:+.3f})")
        estimate_rows = {(row[0], row[1]): row for row in est["rows"]}
        sums = {"launch clock": 0.0, "capture clock": 0.0, "macro output": 0.0, "data cells": 0.0}
        stages = []
        clock_pin_seen = False
        for row in ext["rows"]:
            side, pin, cell, edge, cap, slew, delay, net = row
            other = estimate_rows.get((side, pin))
            change = delay - (other[6] if other else 0.0)
            if side == "capture":
                sums["capture clock"] -= change
            elif not clock_pin_seen:
                sums["launch clock"] += change
                if pin.endswith("/CLK") or pin.endswith("/A_CLK"):
                    clock_pin_seen = True
            elif cell.startswith("RM_IHPSG13"):
                sums["macro output"] += change
            else:
                sums["data cells"] += change
            if side != "capture" and clock_pin_seen and cap is not None:
                stages.append((change, pin, cell, edge, other, cap, slew, delay, net or (other and other[7])))
        for name in totals:
            totals[name] += sums[name]
        print("    " + ", ".join(f"{name} {value:+.3f}" for name, value in sums.items()) +
              f", setup time {-(ext['setup'] - est['setup']):+.3f}")
        for change, pin, cell, edge, other, cap, slew, delay, net in sorted(stages, key=lambda stage: -abs(stage[0]))[:3]:
            if other is None:
                print(f"    {change:+.3f} {pin} ({cell}) only in the extracted path")
                continue
            print(f"    {change:+.3f} {pin} ({cell}) edge {other[3]}/{edge}, load {other[4] or 0:.1f}/{cap:.1f} fF, "
                  f"slew {other[5]:.3f}/{slew:.3f}, delay {other[6]:.3f}/{delay:.3f}; "
                  f"net {net}: global route {layers_text(routes.get(net, {}))}, wire {layers_text(wires.get(net, {}))}")
        print()
    print("Sum over the listed paths, extracted minus estimated (positive lowers the extracted slack): " +
          ", ".join(f"{name} {value:+.3f}" for name, value in totals.items()))


if __name__ == "__main__":
    main()
