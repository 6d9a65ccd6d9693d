#!/usr/bin/env python3
"""Splices the wiring of the patch's nets, routed in a scratch session, into the patched DEF."""

import argparse
import re
import sys
from pathlib import Path


def net_entries(text):
    """Each entry of the NETS section by net name, as its text from '-' to ';'."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit("splice: no NETS section")
    entries = {}
    for match in re.finditer(r"^    - (\S+)(.*?);\n", text[start.end():end.start()], re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end(), match.group(0))
    return entries


def wiring(entry):
    """The routing statements of an entry, from its first ROUTED on, without the closing ';'."""
    match = re.search(r"\+ ROUTED .*", entry, re.S)
    return match.group(0).rstrip().rstrip(";").rstrip() if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("routes", help="the patch's nets: 'route NET' or 'grow NET ...'")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    patched = Path(arguments.patched).read_text()
    routed = net_entries(Path(arguments.routed).read_text())
    entries = net_entries(patched)
    edits = []
    for line in Path(arguments.routes).read_text().splitlines():
        kind, name = line.split()[:2]
        if name not in entries or name not in routed:
            sys.exit(f"splice: net {name} is missing from a DEF")
        new = wiring(routed[name][2])
        if not new:
            sys.exit(f"splice: net {name} was not routed")
        start, end, entry = entries[name]
        old = wiring(entry)
        if kind == "route":
            if old:
                sys.exit(f"splice: net {name} is to be routed again but keeps wiring")
            head = entry.rstrip().rstrip(";").rstrip()
            text = f"{head}\n      {new} ;\n"
        else:
            if not old:
                sys.exit(f"splice: net {name} gains a branch but has no wiring")
            branch = re.sub(r"^\+ ROUTED ", "NEW ", new)
            text = entry.rstrip().rstrip(";").rstrip() + f"\n      {branch} ;\n"
        edits.append((start, end, text))
    pieces = []
    position = 0
    for start, end, text in sorted(edits):
        pieces += [patched[position:start], text]
        position = end
    pieces.append(patched[position:])
    Path(arguments.output).write_text("".join(pieces))
    print(f"splice: {len(edits)} nets spliced into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
