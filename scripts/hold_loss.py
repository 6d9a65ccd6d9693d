#!/usr/bin/env python3
"""Hold slack lost from the tree's placement estimate to the routed block's extraction, by class of endpoint."""
import argparse
import csv
import sys

WINDOW_NS = 0.3


def read(path):
    slack = {}
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows, None) != ["endpoint", "corner", "check", "slack"]:
            sys.exit(f"hold loss: {path} has no endpoint table header")
        for number, row in enumerate(rows, 2):
            if len(row) != 4:
                sys.exit(f"hold loss: {path}:{number}: cannot read {row}")
            if row[2] == "hold":
                slack[row[0], row[1]] = float(row[3])
    if not slack:
        sys.exit(f"hold loss: {path} holds no hold slack")
    return slack


def kind(endpoint):
    return "SRAM inputs" if ".u_macro/" in endpoint or "/u_macro/" in endpoint else "other endpoints"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="endpoint slack after the tree (placement estimate)")
    parser.add_argument("routed", help="endpoint slack of the routed block (extraction)")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    tree, routed = read(arguments.tree), read(arguments.routed)
    common = sorted(set(tree) & set(routed))
    if len(common) < 0.9 * len(tree):
        sys.exit(f"hold loss: only {len(common)} of {len(tree)} endpoints found in both tables")

    # only endpoints that hold repair works on can lose their margin
    print(f"hold slack lost from the tree's estimate to extraction {arguments.label}, endpoints within "
          f"{WINDOW_NS} ns of zero after the tree")
    print(f"{'class':16} {'corner':6} {'count':>6} {'tree WNS':>9} {'routed WNS':>10} {'most lost':>9}  endpoint")
    for group in ("SRAM inputs", "other endpoints"):
        for corner in sorted({corner for _, corner in common}):
            pairs = [(key, tree[key], routed[key]) for key in common
                     if key[1] == corner and kind(key[0]) == group and tree[key] <= WINDOW_NS]
            if not pairs:
                print(f"{group:16} {corner:6} {0:6d}")
                continue
            worst = max(pairs, key=lambda pair: pair[1] - pair[2])
            print(f"{group:16} {corner:6} {len(pairs):6d} {min(p[1] for p in pairs):9.3f} "
                  f"{min(p[2] for p in pairs):10.3f} {worst[1] - worst[2]:9.3f}  {worst[0][0]}")


if __name__ == "__main__":
    main()
