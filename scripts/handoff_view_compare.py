#!/usr/bin/env python3
"""Compare two hand-offs of one macro view by view: which files are equal, and for those that changed, what part.

Each --equal PART must come out equal (a view, or lef-pins, lef-antenna, lef-size, lib-pins, netlist-ports); the
script exits 1 when one does not, or when a view is missing from either hand-off. A LEF pin's antenna figures are a
part of their own (lef-antenna), apart from its shapes, direction and use (lef-pins).
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def lef_parts(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([^;]+);", text, re.M)
    pins, antennas = {}, {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        lines = body.splitlines()
        pins[name] = "\n".join(line for line in lines if not line.strip().startswith("ANTENNA"))
        antennas[name] = "\n".join(line for line in lines if line.strip().startswith("ANTENNA"))
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    return {"size": size[1].strip() if size else None, "pins": pins, "antennas": antennas,
            "obs": hashlib.sha256((obstruction[1] if obstruction else "").encode()).hexdigest()}


def lib_parts(path):
    text = path.read_text()
    pins = sorted(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    numbers = re.findall(r"values\s*\(([^;]*)\)", text)
    return {"pins": pins, "tables": numbers}


def netlist_parts(path):
    text = path.read_text()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    instances = set(re.findall(r"^\s*(?:sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M))
    return {"ports": re.sub(r"\s+", "", header[1]) if header else None, "instances": instances}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", help="the earlier hand-off folder")
    parser.add_argument("after", help="the later hand-off folder")
    parser.add_argument("name", help="the macro name of both")
    parser.add_argument("--equal", nargs="*", default=[], help="parts that must be equal")
    args = parser.parse_args()
    before, after = Path(args.before), Path(args.after)
    results = {}
    misses = []

    views = sorted({p.relative_to(before).as_posix() for p in before.rglob("*") if p.is_file() and "work" not in p.parts}
                   | {p.relative_to(after).as_posix() for p in after.rglob("*") if p.is_file() and "work" not in p.parts})
    print(f"{'view':44} {'result':8} detail")
    for view in views:
        old, new = before / view, after / view
        if not old.exists() or not new.exists():
            misses.append(f"{view} is missing from {'the first' if not old.exists() else 'the second'} hand-off")
            print(f"{view:44} {'missing':8}")
            continue
        equal = digest(old) == digest(new)
        results[view] = equal
        detail = ""
        # a view equal byte for byte is equal in each of its parts
        if equal and view.endswith(".lef"):
            results["lef-size"] = results["lef-pins"] = results["lef-antenna"] = True
        elif equal and view.endswith(".lib"):
            results["lib-pins"] = results.get("lib-pins", True)
        elif equal and view.endswith(".v"):
            results["netlist-ports"] = True
        if not equal and view.endswith(".lef"):
            first, second = lef_parts(old), lef_parts(new)
            results["lef-size"] = first["size"] == second["size"]
            results["lef-pins"] = first["pins"] == second["pins"]
            results["lef-antenna"] = first["antennas"] == second["antennas"]
            changed = [pin for pin in first["pins"] if first["pins"][pin] != second["pins"].get(pin)]
            figures = [pin for pin in first["antennas"] if first["antennas"][pin] != second["antennas"].get(pin)]
            detail = (f"size {'equal' if results['lef-size'] else 'changed'}, {len(first['pins'])} pins, "
                      f"{len(changed)} changed, antenna figures of {len(figures)} changed, "
                      f"obstructions {'equal' if first['obs'] == second['obs'] else 'changed'}")
        elif not equal and view.endswith(".lib"):
            first, second = lib_parts(old), lib_parts(new)
            results["lib-pins"] = results.get("lib-pins", True) and first["pins"] == second["pins"]
            tables = sum(1 for a, b in zip(first["tables"], second["tables"]) if a != b)
            detail = (f"pins {'equal' if first['pins'] == second['pins'] else 'changed'}, "
                      f"{tables} of {len(first['tables'])} tables changed")
        elif not equal and view.endswith(".v"):
            first, second = netlist_parts(old), netlist_parts(new)
            results["netlist-ports"] = first["ports"] == second["ports"]
            detail = (f"ports {'equal' if results['netlist-ports'] else 'changed'}, "
                      f"{len(second['instances'] - first['instances'])} instances added, "
                      f"{len(first['instances'] - second['instances'])} removed")
        elif not equal:
            text_old, text_new = old.read_bytes().split(b"\n"), new.read_bytes().split(b"\n")
            detail = f"{len(text_old) - 1} lines before, {len(text_new) - 1} after"
            if len(text_old) == len(text_new):
                detail += f", {sum(a != b for a, b in zip(text_old, text_new))} differ"
        print(f"{view:44} {'equal' if equal else 'changed':8} {detail}")

    for part in args.equal:
        if part not in results:
            misses.append(f"{part}: not compared")
        elif not results[part]:
            misses.append(f"{part}: changed")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"view compare {'FAIL' if misses else 'PASS'}: {sum(results.get(v, False) for v in views)} of {len(views)} files equal"
          + (f", and equal as required: {', '.join(args.equal)}" if args.equal and not misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
