#!/usr/bin/env python3
"""Estimated against extracted parasitics: capacitance by layer on the routed block, and the flow's global-route
estimate of slack against extraction on the worst setup paths."""
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def layer_capacitance(setrc):
    values = {}
    for line in Path(setrc).read_text().splitlines():
        found = re.match(r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)", line)
        if found:
            values[found[1]] = float(found[2]) * 1000
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise SystemExit(f"rc_correlation: no capacitance for {' '.join(missing)} in {setrc}")
    return values


def run_step(name, command, env, work, timeout, output):
    try:
        with open(work / f"{name}.log", "w") as log:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"rc_correlation: {name} did not run: {error}")
    if status or not (work / output).exists():
        raise SystemExit(f"rc_correlation: {name} failed (exit {status}); see {work / (name + '.log')}")


def run_analysis(args, work):
    for name in ("nets.tsv", "extracted.tsv", "estimated.tsv", "estimate_wns.txt"):
        (work / name).unlink(missing_ok=True)
    env = dict(os.environ, RC_PLATFORM=str(Path(args.platform).resolve()), RC_DEF=str(Path(args.def_file).resolve()),
               RC_DB=str(Path(args.estimate_db).resolve()), RC_SDC=str(Path(args.sdc).resolve()),
               RC_SETRC=str(Path(args.setrc).resolve()), RC_WORK=str(work), RC_PATHS=str(args.paths))

    # extraction of the routed block, then the flow's estimate on the same paths
    run_step("extraction", ["openroad", "-threads", str(args.threads), "-no_init", "-exit", str(HERE / "rc_correlation.tcl")],
             env, work, args.timeout, "extracted.tsv")
    run_step("estimate", [args.estimator, "-threads", str(args.threads), "-no_init", "-exit", str(Path(args.estimate_script).resolve())],
             env, work, args.timeout, "estimated.tsv")


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, extracted")
    parser.add_argument("--estimate-db", required=True, help="the flow's database after global route")
    parser.add_argument("--estimator", required=True, help="layout engine that reads --estimate-db")
    parser.add_argument("--estimate-script", required=True, help="its Tcl script for the estimate")
    parser.add_argument("--stage-slack", help="the flow's stage record, whose global-route WNS the estimate must repeat")
    parser.add_argument("--platform", required=True, help="generated platform folder")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--setrc", required=True, help="the wire RC that the flow estimates with")
    parser.add_argument("--work", required=True, help="folder for the extraction and the tables")
    parser.add_argument("--min-length", type=float, default=50.0, help="um of routed wire a net needs")
    parser.add_argument("--cap-limit", type=float, default=5.0, help="percent, for each layer's aggregate")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--period", type=float, default=8.695)
    parser.add_argument("--slack-limit", type=float, default=3.0, help="percent of the period")
    parser.add_argument("--stage", default="5_1_grt", help="the stage whose database is --estimate-db")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reuse", action="store_true", help="take the tables of an earlier run in --work")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    capacitance = layer_capacitance(args.setrc)
    if not args.reuse:
        run_analysis(args, work)
    nets = read_rows(work / "nets.tsv")
    extracted = read_rows(work / "extracted.tsv")
    estimated = {(row["startpoint"], row["endpoint"]): row["estimated"] for row in read_rows(work / "estimated.tsv")}
    failures = []
    paths = []
    for row in extracted:
        key = (row["startpoint"], row["endpoint"])
        if key not in estimated:
            failures.append(f"no estimate from {key[0]} to {key[1]}")
            continue
        paths.append(dict(row, estimated=estimated[key]))

    # capacitance by layer on long nets
    long_nets = [net for net in nets if sum(float(net[f"length_{layer}"]) for layer in LAYERS) > args.min_length]
    print(f"Capacitance by layer, {len(long_nets)} nets over {args.min_length:g} um (fF)")
    print(f"{'layer':8} {'length um':>11} {'estimated':>11} {'extracted':>11} {'ratio':>7}")
    for layer in LAYERS:
        length = sum(float(net[f"length_{layer}"]) for net in long_nets)
        if length == 0:
            print(f"{layer:8} {0:11.0f} {'':>11} {'':>11} {'no wire':>7}")
            continue
        estimated = capacitance[layer] * length
        extracted = sum(float(net[f"cap_{layer}"]) for net in long_nets)
        ratio = estimated / extracted if extracted else float("inf")
        miss = abs(ratio - 1) * 100 > args.cap_limit
        print(f"{layer:8} {length:11.0f} {estimated:11.1f} {extracted:11.1f} {ratio:7.3f}{'  MISS' if miss else ''}")
        if miss:
            failures.append(f"{layer} capacitance ratio {ratio:.3f}")
    vias = sum(float(net["cap_vias"]) for net in long_nets)
    print(f"{'vias':8} {'':>11} {'':>11} {vias:11.1f}")

    # the estimate must be the flow's own
    estimate_wns = float((work / "estimate_wns.txt").read_text())
    if args.stage_slack:
        recorded = None
        for line in Path(args.stage_slack).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == args.stage:
                recorded = float(fields[1])
        if recorded is None:
            failures.append(f"no {args.stage} line in {args.stage_slack}")
        elif abs(recorded - estimate_wns) > 0.0015:
            failures.append(f"estimate WNS {estimate_wns:+.3f} ns, the flow recorded {recorded:+.3f} ns at {args.stage}")
        else:
            print(f"Estimate WNS {estimate_wns:+.3f} ns, as the flow recorded at {args.stage}\n")

    # slack on the worst setup paths
    limit = args.period * args.slack_limit / 100
    if len(paths) < args.paths:
        failures.append(f"{len(paths)} paths compared, {args.paths} asked")
    if not paths:
        print("RC correlation FAIL: " + "; ".join(failures))
        sys.exit(1)
    differences = [float(path["estimated"]) - float(path["extracted"]) for path in paths]
    worst = sorted(range(len(paths)), key=lambda index: -abs(differences[index]))
    print(f"\nSetup slack on the {len(paths)} worst paths, slow corner (ns); limit {limit:.3f} ns")
    print(f"  extracted: worst {float(paths[0]['extracted']):+.3f}, path {len(paths)} {float(paths[-1]['extracted']):+.3f}")
    print(f"  estimated minus extracted: mean {sum(differences) / len(differences):+.3f}, "
          f"least {min(differences):+.3f}, most {max(differences):+.3f}")
    print(f"{'extracted':>10} {'estimated':>10} {'difference':>11}  endpoint")
    for index in worst[:10]:
        path = paths[index]
        print(f"{float(path['extracted']):10.3f} {float(path['estimated']):10.3f} {differences[index]:+11.3f}  {path['endpoint']}")
    outside = [index for index in worst if abs(differences[index]) > limit]
    if outside:
        failures.append(f"{len(outside)} paths differ by more than {limit:.3f} ns")

    print()
    if failures:
        print("RC correlation FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"RC correlation PASS: every layer within {args.cap_limit:g}%, every path within {limit:.3f} ns")


if __name__ == "__main__":
    main()
