#!/usr/bin/env python3
"""Marker-set delta: while every lane holds a marker no lane confirms a new one, and
in the cycle after a complete set every marker is withdrawn, so that it is dropped."""
import argparse
import re
import sys
from pathlib import Path

from eco_delta import OUTPUTS, escaped, read_cells, registers

LANES = 17
DELAYED = range(4, 12)
LANE_GROUPS = ((0, 6), (6, 12), (12, LANES))
ALIGN = "u_lanes.u_align"
TAG = "eco_markers"


def deskew(lane):
    return f"u_lanes.g_lane[{lane}].u_deskew"


def key_register(lane):
    """The register that enables a lane's marker confirmation."""
    return f"{deskew(lane)}.{'after_ten' if lane in DELAYED else 'after_long'}"


class Netlist:
    def __init__(self, text):
        self.cells = read_cells(text)
        self.regs = registers(self.cells)
        self.driver = {}
        self.readers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name
                else:
                    self.readers.setdefault(net, []).append((name, pin))

    def output(self, name):
        return next(net for pin, net in self.cells[name][1].items() if pin in OUTPUTS)

    def own_cone(self, register):
        """Cells in the register's input cone back to other registers. A register
        with an enable holds its value through one of them."""
        found = set()
        pending = [self.cells[self.regs[register]][1]["D"]]
        while pending:
            name = self.driver.get(pending.pop())
            if name is None or name in found or "df" in self.cells[name][0]:
                continue
            found.add(name)
            pending += [net for pin, net in self.cells[name][1].items() if pin not in OUTPUTS]
        return found


# STRUCTURE
def key_readers(netlist, lane):
    """How a lane's marker key reaches the confirmation: straight from the register,
    through inverters that its own hold path shares, or both."""
    register = key_register(lane)
    own = netlist.own_cone(register)
    direct = False
    inverters = []
    for name, pin in netlist.readers.get(netlist.cells[netlist.regs[register]][1]["Q"], []):
        if name not in own:
            direct = True
            continue
        outside = [reader for reader, _ in netlist.readers.get(netlist.output(name), [])
                   if reader not in own and "df" not in netlist.cells[reader][0]]
        if not outside:
            continue
        if not netlist.cells[name][0].startswith("sg13g2_inv_"):
            sys.exit(f"{name} of the hold path of {register} also feeds the confirmation, and is no inverter")
        inverters.append(name)
    if not direct and not inverters:
        sys.exit(f"no reader of {register} outside its own hold path")
    return direct, sorted(inverters)


# NEW CELLS
def new_cells(structure):
    """Cells of the delta as (name, master, {pin: signal}, place). A signal is
    ('new', net), ('q', register), ('out', instance) or ('port', name); place names
    the register that the cell goes next to."""
    align_place = f"{ALIGN}.align_load"
    done = f"{ALIGN}.set_done"
    cells = []

    # Lanes: a marker counts only outside the cycle after a set, and none is
    # confirmed while the set stands
    for index, (first, last) in enumerate(LANE_GROUPS):
        for lane in range(first, last):
            armed = f"{deskew(lane)}.armed"
            cells.append((f"{TAG}_mark{lane}", "sg13g2_and2_1",
                          {"A": ("q", armed), "B": ("new", f"{TAG}_done{index}_n"),
                           "X": ("new", f"{TAG}_marked{lane}")}, armed))
            direct, inverters = structure[lane]
            if direct:
                cells.append((f"{TAG}_hold{lane}", "sg13g2_nor2b_1",
                              {"A": ("new", f"{TAG}_full{index}"), "B_N": ("q", key_register(lane)),
                               "Y": ("new", f"{TAG}_key{lane}")}, key_register(lane)))
            for number, inverter in enumerate(inverters):
                cells.append((f"{TAG}_hold{lane}_n{number}", "sg13g2_or2_1",
                              {"A": ("out", inverter), "B": ("new", f"{TAG}_full{index}"),
                               "X": ("new", f"{TAG}_key{lane}_n{number}")}, key_register(lane)))

    # Complete set: every lane's marker, four lanes a gate
    quads = [list(range(first, first + 4)) for first in range(0, 16, 4)]
    for index, lanes in enumerate(quads):
        pins = {pin: ("new", f"{TAG}_marked{lane}") for pin, lane in zip("ABCD", lanes)}
        pins["Y"] = ("new", f"{TAG}_partial{index}")
        cells.append((f"{TAG}_partial{index}", "sg13g2_nand4_1", pins, f"{deskew(lanes[1])}.armed"))
    cells.append((f"{TAG}_sixteen", "sg13g2_nor4_1",
                  {"A": ("new", f"{TAG}_partial0"), "B": ("new", f"{TAG}_partial1"),
                   "C": ("new", f"{TAG}_partial2"), "D": ("new", f"{TAG}_partial3"),
                   "Y": ("new", f"{TAG}_sixteen")}, align_place))
    cells.append((f"{TAG}_full", "sg13g2_and2_1",
                  {"A": ("new", f"{TAG}_sixteen"), "B": ("new", f"{TAG}_marked{LANES - 1}"),
                   "X": ("new", f"{TAG}_full")}, align_place))

    # Set used: the complete set registered, outside the receive reset
    cells += [
        (f"{TAG}_reset_pin", "sg13g2_inv_1", {"A": ("port", "rx_rst_n"), "Y": ("new", f"{TAG}_reset_pin_n")},
         align_place),
        (f"{TAG}_reset", "sg13g2_mux2_1",
         {"A0": ("q", "u_rx_reset.stage2_q"), "A1": ("new", f"{TAG}_reset_pin_n"), "S": ("port", "scan_mode"),
          "X": ("new", f"{TAG}_reset")}, align_place),
        (f"{TAG}_done_next", "sg13g2_nor2b_1",
         {"A": ("new", f"{TAG}_reset"), "B_N": ("new", f"{TAG}_full"), "Y": ("new", f"{TAG}_done_next")},
         align_place),
        (f"{TAG}_tie", "sg13g2_tiehi", {"L_HI": ("new", f"{TAG}_high")}, align_place),
        (f"{done}$_DFF_P_", "sg13g2_dfrbpq_1",
         {"CLK": ("port", "rx_clk"), "D": ("new", f"{TAG}_done_next"), "RESET_B": ("new", f"{TAG}_high"),
          "Q": ("new", done)}, align_place),
    ]

    # Fan-out of both strobes, a buffer for each group of lanes
    for index, (first, last) in enumerate(LANE_GROUPS):
        place = deskew((first + last - 1) // 2) + ".armed"
        cells.append((f"{TAG}_full_buffer{index}", "sg13g2_buf_2",
                      {"A": ("new", f"{TAG}_full"), "X": ("new", f"{TAG}_full{index}")}, place))
        cells.append((f"{TAG}_done_buffer{index}", "sg13g2_inv_2",
                      {"A": ("new", done), "Y": ("new", f"{TAG}_done{index}_n")}, place))
    return cells


def diversions(structure):
    """(kind, source, new net, register): the readers of the source, a register's
    output ('q') or an inverter's ('out'), move to the new net. Readers in the
    register's own input cone stay, where a register is named: the marker keys have
    an enable, which holds them through that cone, while the next state of armed
    reads the withdrawn marker."""
    moves = [("q", f"{deskew(lane)}.armed", f"{TAG}_marked{lane}", "") for lane in range(LANES)]
    for lane in range(LANES):
        direct, inverters = structure[lane]
        if direct:
            moves.append(("q", key_register(lane), f"{TAG}_key{lane}", key_register(lane)))
        for number, inverter in enumerate(inverters):
            moves.append(("out", inverter, f"{TAG}_key{lane}_n{number}", key_register(lane)))
    return moves


# NETLIST
def replace_pin(text, instance, pin, net):
    pattern = re.compile(r"(\s%s\s*\(.*?\.%s\()\s*([^()]*?)\s*(\))" % (re.escape(escaped(instance).strip()), pin),
                         re.S)
    text, count = pattern.subn(lambda match: match.group(1) + escaped(net).rstrip() + " " + match.group(3),
                               text, count=1)
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    return text


def apply_to_netlist(text, netlist, structure, top):
    """The delta added to a synthesized netlist, for the sign-off equivalence check."""
    cells = netlist.cells
    for kind, source, net, register in diversions(structure):
        old = cells[netlist.regs[source]][1]["Q"] if kind == "q" else netlist.output(source)
        own = netlist.own_cone(register) if register else set()
        for name, pin in netlist.readers.get(old, []):
            if name not in own:
                text = replace_pin(text, name, pin, net_name(net))
    wires = []
    instances = []
    for name, master, pins, _ in new_cells(structure):
        connections = []
        for pin, (kind, value) in pins.items():
            if kind == "new":
                net = net_name(value)
                if net not in wires:
                    wires.append(net)
            elif kind == "q":
                net = cells[netlist.regs[value]][1]["Q"]
            elif kind == "out":
                net = netlist.output(value)
            else:
                net = value
            connections.append(f".{pin}({escaped(net)})")
        instances.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
    header = re.search(r"^module\s+%s\b.*?;\s*$" % re.escape(top), text, re.S | re.M)
    if not header:
        sys.exit(f"module {top} not found")
    text = text[:header.end()] + "\n" + "\n".join(f"  wire {escaped(net)};" for net in wires) + text[header.end():]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(instances) + "\n" + text[end:]


# LAYOUT
def net_name(value):
    """New nets take a suffix, so that no net has the name of a new cell, which
    Verilog readers refuse. The new register keeps its own name on its output."""
    return value if value == f"{ALIGN}.set_done" else value + "_net"


def tcl_word(value):
    return "{" + value + "}"


def write_tcl(path, structure):
    lines = []
    for name, master, pins, place in new_cells(structure):
        pin_list = " ".join(f"{pin} {kind} {tcl_word(net_name(value) if kind == 'new' else value)}"
                            for pin, (kind, value) in sorted(pins.items()))
        lines.append(f"lappend eco_cells [list {tcl_word(name)} {master} {{{pin_list}}} {tcl_word(place)}]")
    for kind, source, net, register in diversions(structure):
        lines.append(f"lappend eco_divert [list {kind} {tcl_word(source)} {tcl_word(net_name(net))} {tcl_word(register)}]")
    Path(path).write_text("set eco_cells {}\nset eco_divert {}\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the released partition")
    parser.add_argument("--top", default="spi4rx_port")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--tcl-out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if f"{ALIGN}.set_done" in text:
        sys.exit("the netlist already has set_done: it is not the released one")
    netlist = Netlist(text)
    for lane in range(LANES):
        for register in (f"{deskew(lane)}.armed", key_register(lane)):
            if register not in netlist.regs:
                sys.exit(f"no register {register} in the netlist")
    structure = {lane: key_readers(netlist, lane) for lane in range(LANES)}

    Path(args.netlist_out).write_text(apply_to_netlist(text, netlist, structure, args.top))
    write_tcl(args.tcl_out, structure)
    inverted = sum(len(inverters) for _, inverters in structure.values())
    print(f"{len(new_cells(structure))} new cells, the readers of {len(diversions(structure))} nets diverted, "
          f"{inverted} marker keys through an inverter of their hold path")


if __name__ == "__main__":
    main()
