#!/usr/bin/env python3
"""Write the counter-clear patch of a released final netlist as database edits, for the ECO stage to source.

Every counter bit keeps its released next-state logic, and the clear is put in front of its D pin. For a counter
whose D is Q plus its increment, the increment is D minus Q, so only bit 0 (and bit 1 where two events can come in
one cycle) needs more than an AND with the inverted clear. Counters that count one event behind a clock gate take
that event from the gate's enable. DECODE_LAST's hold multiplexer, found by simulating its cone, gives the figure that both decode-time registers
take under the clear. The clear pulse, which has no register, is copied from the resynthesised netlist, where
synthesis keeps its net by name.
"""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFERS = {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"}

# (register, kind, events or clock gate)
COUNTERS = [
    ("u_slot_tracker.u_count_tags.count", "sum", 2),
    ("u_slot_tracker.u_count_found.count", "sum", 1),
    ("u_slot_tracker.u_count_missed.count", "sum", 1),
    ("u_slot_tracker.u_count_losses.count", "sum", 1),
    ("u_slot_tracker.u_count_periods.count", "sum", 1),
    ("u_deinterleaver.cnt_overruns", "gated", "u_deinterleaver.u_count_gate.u_cell"),
    ("u_decoder.u_ctrl.cnt_decoded", "sum", 2),
    ("u_decoder.u_ctrl.cnt_truncations", "sum", 1),
    ("u_decoder.u_ctrl.cnt_dropped", "sum", 2),
    ("u_decoder.u_ctrl.decode_cycles_last", "last", "u_decoder.u_ctrl.cycles"),
    ("u_decoder.u_ctrl.decode_cycles_max", "max", None),
    ("u_frame_reassembler.cnt_frames", "gated", "u_frame_reassembler.u_frames_gate.u_cell"),
    ("u_frame_reassembler.cnt_crc_errors", "gated", "u_frame_reassembler.u_errors_gate.u_cell"),
    ("u_frame_reassembler.cnt_placeholders", "gated", "u_frame_reassembler.u_fillers_gate.u_cell"),
]
GATES = [
    "u_slot_tracker.u_count_tags.u_gate.u_cell",
    "u_slot_tracker.u_count_found.u_gate.u_cell",
    "u_slot_tracker.u_count_missed.u_gate.u_cell",
    "u_slot_tracker.u_count_losses.u_gate.u_cell",
    "u_slot_tracker.u_count_periods.u_gate.u_cell",
    "u_deinterleaver.u_count_gate.u_cell",
    "u_frame_reassembler.u_frames_gate.u_cell",
    "u_frame_reassembler.u_errors_gate.u_cell",
    "u_frame_reassembler.u_fillers_gate.u_cell",
]
# the clear pulse in the resynthesised netlist, and the register next to which its logic is placed
CLEAR_PULSE = "u_core_regs.clear_pulse"
CLEAR_NEAR = "u_core_regs.cfg_restart"
WIDTH = 32


class PatchError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(verilog_name):
    """Escaped Verilog names keep their brackets as \\[ \\] in the database."""
    verilog_name = verilog_name.strip()
    if verilog_name.startswith("\\"):
        return verilog_name[1:].replace("[", "\\[").replace("]", "\\]")
    return verilog_name


def instance_name(name):
    """Instance names with brackets were escaped in Verilog, so their brackets are escaped in the database."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        for direction, body in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
            for name in body.replace("\n", " ").split(","):
                name = name.strip().split()[-1] if name.strip() else ""
                if direction == "input" and name:
                    self.inputs.add(name)
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", body):
                pins[pin] = net.strip()
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise PatchError(f"{path}: no cells read")

    def register(self, base):
        """The flip-flop whose name is BASE with synthesis's type suffix."""
        found = [name for name in self.cells if name == base or name.startswith(base + "$")]
        if len(found) != 1:
            raise PatchError(f"register {base}: {len(found)} matches")
        return found[0]


class Patch:
    def __init__(self):
        self.lines = []
        self.count = 0
        self.by_unit = defaultdict(int)

    def cell(self, master, near, unit, pins):
        """A new cell placed next to NEAR; its output net is created and returned."""
        self.count += 1
        name = f"eco1_clear_{self.count}"
        output = f"eco1_clear_net_{self.count}"
        pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
        self.lines.append(f"eco_cell {name} {master} {{{instance_name(near)}}} {{{output}}} {{{pin_list}}}")
        self.by_unit[unit] += 1
        return output

    def reconnect(self, instance, pin, net):
        self.lines.append(f"eco_reconnect {{{instance_name(instance)}}} {pin} {{{net}}}")


def unit_of(register):
    prefix = register.split(".")[0]
    return {"u_slot_tracker": "slot tracker", "u_deinterleaver": "deinterleaver", "u_decoder": "decoder control",
            "u_frame_reassembler": "frame reassembler", "u_core_regs": "core registers"}[prefix]


def through_buffers(netlist, net):
    """The net itself and every net that buffers drive from it."""
    nets = [net]
    for current in nets:
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            if master in BUFFERS:
                nets.append(pins["X"])
    return set(nets)


def liberty_functions(path):
    """Output function of every single-output cell, as a Python expression over its pin names."""
    functions = {}
    cell = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found[1]
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
        if found and cell and cell not in functions:
            expression = found[1].replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
            functions[cell] = expression
    return functions


def evaluate(netlist, functions, net, values):
    if net in values:
        return values[net]
    name, _ = netlist.driver[net]
    master, pins = netlist.cells[name]
    inputs = {pin: evaluate(netlist, functions, source, values) for pin, source in pins.items() if pin not in OUTPUT_PINS}
    values[net] = bool(eval(functions[master], {}, inputs))
    return values[net]


def closed_cone(netlist, net, cut, limit=12):
    """True when every path back from NET ends on a net of CUT within LIMIT cells."""
    cells = 0
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in cut or current in seen:
            continue
        seen.add(current)
        if current not in netlist.driver:
            return False
        name, _ = netlist.driver[current]
        master, pins = netlist.cells[name]
        if "df" in master or "dll" in master or "lgcp" in master:
            return False
        cells += 1
        if cells > limit:
            return False
        pending += [source for pin, source in pins.items() if pin not in OUTPUT_PINS]
    return True


def buffer_root(netlist, net):
    while net in netlist.driver and netlist.cells[netlist.driver[net][0]][0] in BUFFERS:
        net = netlist.cells[netlist.driver[net][0]][1]["A"]
    return net


def cone_nets(netlist, net, stop, limit=40):
    """The nets behind NET back to registers, ports, constants or a net of STOP, and the nets where it stopped, or
    None beyond LIMIT cells."""
    inside = set()
    leaves = set()
    cells = 0
    pending = [net]
    while pending:
        current = pending.pop()
        if current in inside or current in leaves:
            continue
        if current != net and current in stop or current not in netlist.driver:
            leaves.add(current)
            continue
        master, pins = netlist.cells[netlist.driver[current][0]]
        if "df" in master or "dll" in master or "lgcp" in master:
            leaves.add(current)
            continue
        inside.add(current)
        cells += 1
        if cells > limit:
            return None
        pending += [source for pin, source in pins.items() if pin not in OUTPUT_PINS]
    return inside, leaves


def check_select(netlist, functions, register, data, select, level):
    d_net, held = netlist.cells[register][1]["D"], netlist.cells[register][1]["Q"]
    if closed_cone(netlist, d_net, {select, held, data}, limit=40):
        return all(evaluate(netlist, functions, d_net, {select: s, held: q, data: d}) == (d if s == level else q)
                   for s in (False, True) for q in (False, True) for d in (False, True))

    # Repair can rebuild the select's complement as a net of its own, so that no single net cuts the cone. D's
    # cone is then cut where it meets the select's own cone, and the select must give D's value for every value
    # of the nets at the cut.
    select_cone = cone_nets(netlist, select, set())
    if select_cone is None:
        return False
    d_cone = cone_nets(netlist, d_net, select_cone[0] | select_cone[1] | {held, data})
    if d_cone is None or held not in d_cone[1] or data not in d_cone[1]:
        return False
    select_cut = cone_nets(netlist, select, d_cone[1] - {select})
    if select_cut is None:
        return False
    free = (d_cone[1] - {select}) | select_cut[1]
    if len(free) > 12:
        return False
    order = sorted(free)
    for code in range(1 << len(order)):
        values = {net: bool(code >> index & 1) for index, net in enumerate(order)}
        selected = evaluate(netlist, functions, select, dict(values)) == level
        if evaluate(netlist, functions, d_net, dict(values)) != (values[data] if selected else values[held]):
            return False
    return True


def hold_select(netlist, functions, register, data):
    """For a register with D = enable ? data : Q, a net that selects between them, and its active level: the net
    is found by simulating D's cone over each candidate, the data net and Q."""
    master, pins = netlist.cells[register]
    held = pins["Q"]
    candidates = []
    pending = [(pins["D"], 0)]
    while pending:
        net, depth = pending.pop()
        if net in (held, data) or net in candidates or net not in netlist.driver or depth > 5:
            continue
        candidates.append(net)
        name, _ = netlist.driver[net]
        cell_master, cell_pins = netlist.cells[name]
        if "df" in cell_master:
            continue
        pending += [(source, depth + 1) for pin, source in cell_pins.items() if pin not in OUTPUT_PINS]
    for select in candidates[1:]:
        for level in (True, False):
            if check_select(netlist, functions, register, data, select, level):
                return select, level
    raise PatchError(f"{register}: no net of D's cone selects between {data} and Q")


def cone(netlist, net, limit):
    """Combinational cells behind NET up to registers and ports, in the order to create them."""
    order = []
    seen = set()

    def visit(current):
        if current in seen or current.split("[")[0] in netlist.inputs or current.startswith(("1'b", "1'h")):
            return
        seen.add(current)
        if current not in netlist.driver:
            raise PatchError(f"net {current} has no driver")
        name, _ = netlist.driver[current]
        master, pins = netlist.cells[name]
        if "df" in master or "dll" in master or "lgcp" in master:
            return
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                visit(source)
        order.append(name)
        if len(order) > limit:
            raise PatchError(f"the cone of {net} exceeds {limit} cells")

    visit(net)
    return order


def write_patch(start, new, functions, output, summary_path):
    patch = Patch()

    # the clear pulse: its logic, behind registers only, copied from the resynthesised netlist
    pulse = [net for net in new.driver if plain(net) == CLEAR_PULSE]
    if len(pulse) != 1:
        raise PatchError(f"net {CLEAR_PULSE}: {len(pulse)} drivers in the resynthesised netlist")
    pulse = pulse[0]
    near = start.register(CLEAR_NEAR)
    mapped = {}
    for name in cone(new, pulse, 40):
        master, pins = new.cells[name]
        connections = {}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if net in mapped:
                connections[pin] = mapped[net]
            elif net.split("[")[0] in new.inputs:
                connections[pin] = database_name(net)
            else:
                source, source_pin = new.driver[net]
                if source_pin != "Q":
                    raise PatchError(f"{name}: input {pin} comes from {source} pin {source_pin}, not a register's Q")
                connections[pin] = database_name(start.cells[start.register(plain(source).split("$")[0])][1]["Q"])
        output_pin = [pin for pin in pins if pin in OUTPUT_PINS][0]
        mapped[pins[output_pin]] = patch.cell(master, near, "core registers", connections)
    clear = mapped.get(pulse)
    if clear is None:
        raise PatchError(f"net {CLEAR_PULSE} was not copied")

    # the gates open on a clear as well
    for gate in GATES:
        master, pins = start.cells[gate]
        enable = patch.cell("sg13g2_or2_1", gate, unit_of(gate), {"A": database_name(pins["GATE"]), "B": clear})
        patch.reconnect(gate, "GATE", enable)

    # DECODE_LAST's select, taken once from the root of its buffer tree so that the zero gates load no net of it
    selects = {}
    for bit in range(WIDTH):
        register = start.register(f"u_decoder.u_ctrl.decode_cycles_last[{bit}]")
        data = start.cells[start.register(f"u_decoder.u_ctrl.cycles[{bit}]")][1]["Q"]
        select, level = hold_select(start, functions, register, data)
        selects[bit] = (buffer_root(start, select), level, register, data, select)
    roots = defaultdict(int)
    for root, level, register, data, _ in selects.values():
        roots[(root, level)] += 1
    (root, level), _ = max(roots.items(), key=lambda item: item[1])
    chosen = {}
    if all(check_select(start, functions, register, data, root, level)
           for _, _, register, data, _ in selects.values()):
        chosen = {bit: (root, level) for bit in selects}
    else:
        # where repair rebuilt the select for some bits, each bit takes its own root, or its own select
        for bit, (own_root, own_level, register, data, select) in selects.items():
            if check_select(start, functions, register, data, own_root, own_level):
                chosen[bit] = (own_root, own_level)
            else:
                chosen[bit] = (select, own_level)
    select_nets = {}
    for bit in range(WIDTH):
        if chosen[bit][0] not in select_nets:
            select_nets[chosen[bit][0]] = patch.cell("sg13g2_buf_2", selects[bit][2], "decoder control",
                                                     {"A": database_name(chosen[bit][0])})

    # counters
    zero = {}
    for base, kind, detail in COUNTERS:
        unit = unit_of(base)
        for bit in range(WIDTH):
            register = start.register(f"{base}[{bit}]")
            master, pins = start.cells[register]
            d_net = database_name(pins["D"])
            q_net = database_name(pins["Q"])
            # under the clear, bit 0 takes D0 ^ Q0 and bit 1 takes D1 ^ Q1 ^ (Q0 & !D0), the bits of D - Q; the
            # late D0 passes three cells at most
            if kind == "sum" and bit == 0:
                taken_0 = patch.cell("sg13g2_and2_1", register, unit, {"A": clear, "B": q_net})
                result = patch.cell("sg13g2_xor2_1", register, unit, {"A": d_net, "B": taken_0})
            elif kind == "sum" and bit == 1 and detail == 2:
                d_0 = database_name(start.cells[start.register(f"{base}[0]")][1]["D"])
                taken_1 = patch.cell("sg13g2_and2_1", register, unit, {"A": clear, "B": q_net})
                borrow = patch.cell("sg13g2_nor2b_1", register, unit, {"A": d_0, "B_N": taken_0})
                taken = patch.cell("sg13g2_xor2_1", register, unit, {"A": taken_1, "B": borrow})
                result = patch.cell("sg13g2_xor2_1", register, unit, {"A": d_net, "B": taken})
            elif kind == "gated" and bit == 0:
                event = database_name(start.cells[detail][1]["GATE"])
                result = patch.cell("sg13g2_mux2_1", register, unit, {"A0": d_net, "A1": event, "S": clear})
            elif kind == "last":
                data = database_name(start.cells[start.register(f"{detail}[{bit}]")][1]["Q"])
                select_net = select_nets[chosen[bit][0]]
                if chosen[bit][1]:
                    zero[bit] = patch.cell("sg13g2_and2_1", register, unit, {"A": select_net, "B": data})
                else:
                    zero[bit] = patch.cell("sg13g2_nor2b_1", register, unit, {"A": select_net, "B_N": data})
                result = patch.cell("sg13g2_mux2_1", register, unit, {"A0": d_net, "A1": zero[bit], "S": clear})
            elif kind == "max":
                result = patch.cell("sg13g2_mux2_1", register, unit, {"A0": d_net, "A1": zero[bit], "S": clear})
            else:
                result = patch.cell("sg13g2_nor2b_1", register, unit, {"A": clear, "B_N": d_net})
            patch.reconnect(register, "D", result)

    with open(output, "w") as channel:
        channel.write("# generated by scripts/eco_counter_clear.py from the released final netlist and the resynthesised\n")
        channel.write("# netlist: one new cell a line, then the pins that move to the new nets\n")
        channel.write(f"set eco_clear_net {{{clear}}}\n")
        channel.write("\n".join(patch.lines) + "\n")
    summary = [f"{'unit':20} {'cells':>6}"]
    for unit in ["slot tracker", "deinterleaver", "decoder control", "frame reassembler", "core registers"]:
        summary.append(f"{unit:20} {patch.by_unit[unit]:6d}")
    summary.append(f"{'logic cells':20} {patch.count:6d}")
    summary.append(f"{'registers':20} {0:6d}")
    summary.append(f"registers patched: {sum(1 for line in patch.lines if line.startswith('eco_reconnect') and ' D ' in line)}"
                   f", clock-gate enables: {sum(1 for line in patch.lines if ' GATE ' in line)}")
    with open(summary_path, "w") as channel:
        channel.write("\n".join(summary) + "\n")
    print("\n".join(summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start_netlist", help="the released final netlist")
    parser.add_argument("new_netlist", help="the resynthesised netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty, for their functions")
    parser.add_argument("--output", required=True, help="Tcl edits for the ECO stage")
    parser.add_argument("--summary", required=True, help="new cells by unit")
    args = parser.parse_args()
    try:
        write_patch(Netlist(args.start_netlist), Netlist(args.new_netlist), liberty_functions(args.liberty), args.output,
                    args.summary)
    except (PatchError, KeyError, OSError) as error:
        print(f"FAIL counter-clear patch: {error!r}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
