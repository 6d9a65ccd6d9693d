#!/usr/bin/env python3
"""Check that sign-off passed this layout and that the equivalence check proved its netlist.

usage: handoff_provenance.py SIGNOFF_REPORT.json EQUIVALENCE_REPORT.json NAME=PATH...
Each NAME is an input as sign-off's report records it (build/layout/final.def), PATH the file handed off from.
"""
import hashlib
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    signoff_path, equivalence_path = sys.argv[1:3]
    faults = []
    signoff = json.load(open(signoff_path))
    print(f'provenance: sign-off verdict {signoff.get("verdict")} in {signoff_path}')
    if signoff.get('verdict') != 'PASS':
        faults.append(f'sign-off did not pass: {signoff.get("verdict")}')
    inputs = signoff.get('inputs', {})
    for pair in sys.argv[3:]:
        name, _, path = pair.partition('=')
        try:
            digest = hashlib.sha256(open(path, 'rb').read()).hexdigest()
        except OSError as error:
            faults.append(f'{path} cannot be read: {error.strerror}')
            continue
        recorded = inputs.get(name)
        print(f'provenance: {path} {digest[:16]}, sign-off read {name} as {(recorded or "nothing")[:16]}')
        if recorded != digest:
            faults.append(f'{path} is not the {name} that sign-off read')
    equivalence = json.load(open(equivalence_path))
    print(f'provenance: equivalence verdict {equivalence.get("verdict")}, exit {equivalence.get("exit_code")} '
          f'in {equivalence_path}')
    if equivalence.get('verdict') != 'EQUIVALENT' or equivalence.get('exit_code') != 0:
        faults.append('the equivalence check did not prove the netlist')
    for fault in faults:
        print(f'FAIL {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
