#!/usr/bin/env python3
import argparse
import json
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
BENCH = "tests/xcheck/reset_xcheck_tb.sv"
TIME_LIMIT = 600


def driver_statement(text, net):
    """The span of the cell statement that drives the net."""
    for pin in ("X", "Y", "Q"):
        match = re.search(r"\." + pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)", text)
        if match:
            return text.rfind(";", 0, match.start()) + 1, text.find(");", match.end()) + 2
    return None


def drop_reset(netlist, port, output):
    """Copy the netlist with the register behind an output port taken off its reset."""
    with open(netlist) as source:
        text = source.read()
    net = port
    for _ in range(20):
        span = driver_statement(text, net)
        if not span:
            sys.exit(f"reset xcheck: no driver found for {net}")
        statement = text[span[0]:span[1]]
        cell, name = statement.split()[:2]
        if "RESET_B" in statement:
            break
        source_pin = re.search(r"\.A\s*\(\s*([^()]*?)\s*\)", statement)
        if not source_pin or not cell.startswith("sg13g2_buf"):
            sys.exit(f"reset xcheck: {port} comes from {cell} {name}, not from a register")
        net = source_pin.group(1)
    else:
        sys.exit(f"reset xcheck: no register found behind {port}")
    changed = re.sub(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", statement, count=1)
    with open(output, "w") as copy:
        copy.write(text[:span[0]] + changed + text[span[1]:])
    return name


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the block's outputs")
    parser.add_argument("work", help="folder for the log")
    parser.add_argument("--netlist", help="a gate netlist; without it the RTL of the design description is simulated")
    parser.add_argument("--design", default="design.json", help="design description whose files and defines give the RTL")
    parser.add_argument("--drop-reset", metavar="PORT",
                        help="take the register behind this output off its reset in a copy of the netlist; "
                        "the check must then fail")
    arguments = parser.parse_args()
    simulate = os.environ.get("SIMULATE", "tools/simulate.sh")
    os.makedirs(arguments.work, exist_ok=True)

    defines = []
    if arguments.netlist:
        design = [arguments.netlist]
        libraries = CELLS + SRAM
        kind = "netlist"
    else:
        with open(arguments.design) as description:
            loaded = json.load(description)
        design = loaded["files"]
        defines = loaded.get("defines", [])
        libraries = SRAM
        kind = "rtl"
    for path in design + libraries + [BENCH, CLOCK_GATE]:
        if not os.path.isfile(path):
            sys.exit(f"reset xcheck: missing {path}")

    if arguments.drop_reset:
        if not arguments.netlist:
            sys.exit("reset xcheck: --drop-reset needs --netlist")
        copy = os.path.join(arguments.work, "no_reset_netlist.v")
        name = drop_reset(arguments.netlist, arguments.drop_reset, copy)
        print(f"reset xcheck: {name} taken off its reset")
        design = [copy]
        kind = "no_reset"

    log = os.path.join(arguments.work, f"reset_xcheck_{kind}.log")
    command = [simulate, "reset_xcheck_tb", log]
    for library in libraries:
        command += ["-l", library]
    command += ["-d", "FUNCTIONAL"]
    for define in defines:
        command += ["-d", define]
    command += [BENCH, CLOCK_GATE] + design
    start = time.time()
    try:
        result = subprocess.run(command, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        sys.exit(f"reset xcheck: FAIL, no result after {TIME_LIMIT} s")
    seconds = time.time() - start

    with open(log) as report:
        lines = report.read().splitlines()
    for line in lines[-25:]:
        print("  " + line)

    # assertions that fire while the state is still unknown, ahead of the synchronised reset, are listed only
    acted = next((int(line.split()[3]) for line in lines if line.startswith("resets acted by ")), None)
    errors = []
    for number, line in enumerate(lines):
        if line.startswith("ERROR:"):
            timing = re.search(r"Time:\s*(\d+)", lines[number + 1] if number + 1 < len(lines) else "")
            errors.append((int(timing.group(1)) if timing else None, line.strip()))
    late = [text for moment, text in errors if acted is None or moment is None or moment >= acted]
    for moment, text in errors:
        if text not in late:
            print(f"reset xcheck: ahead of reset, at {moment} ps, not counted: {text}")
    passed = (result.returncode in (0, 1) and (result.returncode == 0 or errors) and not late
              and "RESET XCHECK PASS" in lines)
    print(f"reset xcheck ({kind}): {'PASS' if passed else 'FAIL'} in {seconds:.0f} s, log {log}")

    # the register without reset must show on its own output
    if arguments.drop_reset:
        found = (any("RESET XCHECK FAIL" in line for line in lines)
                 and any(f"output {arguments.drop_reset} unknown" in line for line in lines))
        verdict = "the register without reset was found, as it must be" if found else "FAIL, it was not found"
        print(f"reset xcheck: {verdict}")
        return 0 if found else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
