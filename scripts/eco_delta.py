#!/usr/bin/env python3
"""Starved-window delta: the synthesized window total of one engine, its register
and the gates on the request registers, for every edge-voting engine of a netlist."""
import argparse
import re
import sys
from pathlib import Path

ENGINE = re.compile(r"^(u_lanes\.g_vote\.g_engine\[\d+\]\.u_vote)\.step_valid\$")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "L_HI", "L_LO"}
REQUESTS = ("step_valid", "step_fwd", "step_back")
START_REGISTERS = ("u_lanes.g_vote.start_delay[1]", "u_lanes.window_start")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def read_cells(text):
    cells = {}
    for master, name, body in CELL.findall(text):
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(body)})
    return cells


# CONE
def read_cone(path):
    """Gates of the window total, with bin bits and the output as named signals."""
    cells = read_cells(Path(path).read_text())
    gates = []
    for name, (master, pins) in sorted(cells.items()):
        if "df" in master or master.startswith("sg13g2_tie"):
            sys.exit(f"the window total holds {master} {name}, which the delta cannot take")
        signals = {}
        for pin, net in pins.items():
            match = re.fullmatch(r"bin_count\[(\d+)\]", net)
            if match:
                signals[pin] = ("register", f"bin_count[{match.group(1)}]")
            elif net == "starved":
                signals[pin] = ("net", "starved")
            elif re.fullmatch(r"_\d+_", net):
                signals[pin] = ("net", "total" + net.rstrip("_"))
            else:
                sys.exit(f"unexpected net {net} on {name}/{pin} of the window total")
        gates.append((name.strip("_"), master, signals))
    return gates


def engine_cells(engine, index, gates, start):
    """New cells of one engine as (name, master, {pin: signal}). A signal is
    ('new', net), ('q', register), ('d', register) or ('port', name)."""
    tag = f"eco_starved_{index}"
    starved = f"{engine}.window_starved"

    def signal(kind, value):
        if kind == "register":
            return ("q", f"{engine}.{value}")
        if value == "starved":
            return ("new", f"{engine}.starved")
        return ("new", f"{tag}_{value}")

    cells = []
    for name, master, signals in gates:
        cells.append((f"{tag}_{name}", master, {pin: signal(*value) for pin, value in signals.items()}))
    cells.append((f"{tag}_load", "sg13g2_mux2_1",
                  {"A0": ("new", starved), "A1": ("new", f"{engine}.starved"), "S": ("q", start),
                   "X": ("new", f"{tag}_next")}))
    cells.append((f"{tag}_tie", "sg13g2_tiehi", {"L_HI": ("new", f"{tag}_high")}))
    cells.append((f"{starved}$_DFFE_PP_", "sg13g2_dfrbpq_1",
                  {"CLK": ("port", "rx_clk"), "D": ("new", f"{tag}_next"), "RESET_B": ("new", f"{tag}_high"),
                   "Q": ("new", starved)}))
    for request in REQUESTS:
        cells.append((f"{tag}_{request}", "sg13g2_nor2b_1",
                      {"A": ("new", starved), "B_N": ("d", f"{engine}.{request}"),
                       "Y": ("new", f"{tag}_{request}_next")}))
    return cells


def reconnections(engine, index):
    return [(f"{engine}.{request}", "D", f"eco_starved_{index}_{request}_next") for request in REQUESTS]


# NETLIST
def registers(cells):
    """Register name (the instance name up to '$') to instance name."""
    found = {}
    for name, (master, _) in cells.items():
        if "df" in master and "$" in name:
            found[name.split("$")[0]] = name
    return found


def engines_of(cells):
    found = set()
    for name in cells:
        match = ENGINE.match(name)
        if match:
            found.add(match.group(1))
    return sorted(found, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))


def start_register(regs):
    for name in START_REGISTERS:
        if name in regs:
            return name
    sys.exit("no window start register in the netlist")


def apply_to_netlist(text, engines, gates, top):
    """The delta added to a synthesized netlist, for the sign-off equivalence check."""
    cells = read_cells(text)
    regs = registers(cells)
    start = start_register(regs)
    wires = []
    instances = []
    for index, engine in enumerate(engines):
        new_cells = engine_cells(engine, index, gates, start)
        for register, pin, net in reconnections(engine, index):
            instance = regs[register]
            master, pins = cells[instance]
            pattern = re.compile(r"(\s%s\s*\(.*?\.%s\()\s*([^()]*?)\s*(\))" % (re.escape(escaped(instance).strip()), pin),
                                 re.S)
            text, count = pattern.subn(lambda match: match.group(1) + escaped(net).rstrip() + " " + match.group(3),
                                       text, count=1)
            if count != 1:
                sys.exit(f"pin {pin} of {instance} not found")
        for name, master, pins in new_cells:
            connections = []
            for pin, (kind, value) in pins.items():
                if kind == "new":
                    net = value
                    if (value, "new") not in wires:
                        wires.append((value, "new"))
                elif kind == "q":
                    net = cells[regs[value]][1]["Q"]
                elif kind == "d":
                    net = cells[regs[value]][1]["D"]
                else:
                    net = value
                connections.append(f".{pin}({escaped(net).rstrip()} )" if escaped(net) != net else f".{pin}({net})")
            instances.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
    declarations = [f"  wire {escaped(net)};" for net, _ in wires]
    header = re.search(r"^module\s+%s\b.*?;\s*$" % re.escape(top), text, re.S | re.M)
    if not header:
        sys.exit(f"module {top} not found")
    text = text[:header.end()] + "\n" + "\n".join(declarations) + text[header.end():]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(instances) + "\n" + text[end:]


# LAYOUT
def tcl_word(value):
    return "{" + value + "}"


def write_tcl(path, engines, gates, start):
    lines = []
    for index, engine in enumerate(engines):
        lines.append(f"lappend eco_engines {tcl_word(engine)}")
        for name, master, pins in engine_cells(engine, index, gates, start):
            pin_list = " ".join(f"{pin} {kind} {tcl_word(value)}" for pin, (kind, value) in sorted(pins.items()))
            lines.append(f"lappend eco_cells({index}) [list {tcl_word(name)} {master} {{{pin_list}}}]")
        for register, pin, net in reconnections(engine, index):
            lines.append(f"lappend eco_reconnect({index}) [list {tcl_word(register)} {pin} {tcl_word(net)}]")
    Path(path).write_text("set eco_engines {}\narray unset eco_cells\narray unset eco_reconnect\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True, help="synthesized window total of one engine")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the frozen partition")
    parser.add_argument("--top", default="spi4rx_port")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--tcl-out", required=True)
    args = parser.parse_args()

    gates = read_cone(args.cone)
    text = Path(args.netlist).read_text()
    engines = engines_of(read_cells(text))
    if not engines:
        sys.exit("no edge-voting engine in the netlist")
    for engine in engines:
        if f"{engine}.window_starved" in text:
            sys.exit(f"{engine} already has window_starved: the netlist is not the frozen one")

    Path(args.netlist_out).write_text(apply_to_netlist(text, engines, gates, args.top))
    write_tcl(args.tcl_out, engines, gates, start_register(registers(read_cells(text))))
    per_engine = len(gates) + 6
    print(f"{len(engines)} engines, {len(gates)} gates of the window total and {per_engine} new cells each, "
          f"{len(engines) * per_engine} in all")


if __name__ == "__main__":
    main()
