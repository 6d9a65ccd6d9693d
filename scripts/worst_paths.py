#!/usr/bin/env python3
"""The worst setup and hold endpoints of a sign-off run, with what limits each."""
import argparse
import sys
from pathlib import Path


def limit(kind, end, start):
    def on_macro(pin):
        return "u_macro/" in pin
    def is_port(pin):
        return "/" not in pin
    if kind in ("output setup", "output hold") or is_port(start) or is_port(end):
        return "port budget"
    if on_macro(start):
        return "SRAM read access" if kind == "setup" else "SRAM read, hold"
    if on_macro(end):
        return "SRAM input, library setup" if kind == "setup" else "SRAM input, library hold"
    if end.endswith("/SCD"):
        return "scan shift path, clock skew"
    if end.endswith("/RESET_B"):
        return "reset recovery" if kind == "setup" else "reset removal"
    if "g_engine" in end and any(word in end for word in ("alpha", "beta", "metric", "total", "best", "extrinsic")):
        return "state-metric recursion" if kind == "setup" else "state-metric register, clock skew"
    return "logic depth" if kind == "setup" else "clock skew"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="sign-off's timing folder (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    folder = Path(args.timing)
    sections = [("func", "slow_1p08V_125C", "max", args.count), ("func", "fast_1p32V_m40C", "min", args.count),
                ("shift", "slow_1p08V_125C", "max", 1), ("shift", "fast_1p32V_m40C", "min", 1)]
    for mode, corner, delay, count in sections:
        path = folder / mode / corner / "sta.tsv"
        if not path.exists():
            sys.exit(f"worst_paths: no {path}")
        worst = {}
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            kind, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, kind, start)
        if not worst:
            sys.exit(f"worst_paths: no {delay} slack in {path}")
        check = "setup" if delay == "max" else "hold"
        print(f"{mode}, {corner}, worst {check} endpoints")
        print(f"{'slack ns':>9}  {'kind':13} {'limited by':30} startpoint -> endpoint")
        for end, (slack, kind, start) in sorted(worst.items(), key=lambda item: item[1][0])[:count]:
            print(f"{slack:+9.3f}  {kind:13} {limit(kind, end, start):30} {start} -> {end}")
        print()


if __name__ == "__main__":
    main()
