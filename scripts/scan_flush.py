#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
]

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_(df|dl[hl])")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
OUTPUT_GATE = re.compile(r"scan_out_gate_\d+$")
FIRST_STAGE = "stage1_q"
PERIOD = 40


# NETLIST PARSER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.direction = {}        # port name -> input/output/inout
        self.ranges = {}           # bus name -> (msb, lsb)
        self.instances = {}        # name -> (cell, {pin: [bits, msb first]})


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        yield token


def bus_bits(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def parse_verilog(path, modules):
    stream = list(tokens(open(path).read()))
    position = 0
    module = None

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else None

    def expect(value):
        token = take()
        if token != value:
            raise SyntaxError("%s: expected %r, found %r" % (path, value, token))

    def statement_tail():
        while take() != ";":
            pass

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise SyntaxError("%s: bad concatenation near %r" % (path, token))
        if "'" in token:
            width, value = token.split("'")
            digits = re.sub(r"^[sS]?[bB]", "", value)
            if not re.fullmatch(r"[01xXzZ_]+", digits):
                raise SyntaxError("%s: constant %s is not binary" % (path, token))
            digits = digits.replace("_", "")
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return ["1'b" + digit.lower() for digit in digits]
        name = token
        if peek() == "[":
            take()
            msb = int(take())
            if peek() == ":":
                take()
                lsb = int(take())
                expect("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
            expect("]")
            return ["%s[%d]" % (name, msb)]
        return bus_bits(name, module.ranges)

    while position < len(stream):
        token = take()
        if token == "module":
            module = Module(take())
            if peek() == "(":
                take()
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        module.ports.append(token)
            expect(";")
        elif token == "endmodule":
            modules[module.name] = module
            module = None
        elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            direction = token
            span = None
            names = []
            while True:
                token = take()
                if token == ";":
                    break
                if token == "[":
                    msb = int(take())
                    expect(":")
                    lsb = int(take())
                    expect("]")
                    span = (msb, lsb)
                elif token not in (",", "wire", "reg", "signed"):
                    names.append(token)
            for name in names:
                if direction in ("input", "output", "inout"):
                    module.direction[name] = direction
                if span:
                    module.ranges[name] = span
        elif token == "assign":
            raise SyntaxError("%s: assign statements are not supported (module %s)" % (path, module.name))
        elif module is not None and re.match(r"[A-Za-z_\\]", token):
            cell = token
            if peek() == "#":
                take()
                depth = 0
                while True:
                    token = take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            name = take()
            expect("(")
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise SyntaxError("%s: instance %s uses ordered connections" % (path, name))
                pin = take()
                expect("(")
                pins[pin] = [] if peek() == ")" else expression()
                expect(")")
            expect(";")
            module.instances[name] = (cell, pins)
        elif module is not None:
            statement_tail()
    return modules


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


# CONNECTIVITY
class Level:
    def __init__(self, module, outputs, buses):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.port_of = {}
        for port in module.ports:
            for bit in bus_bits(port, module.ranges):
                self.port_of[bit] = port
                if module.direction.get(port) == "input":
                    self.driver[bit] = ("port", bit)
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                scalar = len(bits) == 1 and pin not in buses.get(cell, ())
                for index, bit in enumerate(bits):
                    pin_bit = pin if scalar else "%s[%d]" % (pin, len(bits) - 1 - index)
                    if pin in outputs.get(cell, ()):
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))

    def cell(self, name):
        return self.module.instances[name][0]

    def net(self, name, pin):
        pins = self.module.instances[name][1]
        if pin in pins:
            return pins[pin][0] if pins[pin] else None
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = len(bits) - 1 - int(match.group(2))
            return bits[index] if 0 <= index < len(bits) else None
        return None


class Design:
    """Connectivity of each module, shared by all instances of it. A place in the
    hierarchy is a path of instance names from the top."""

    def __init__(self, top, modules, outputs):
        self.top = top
        self.modules = modules
        self.outputs = dict(outputs)
        self.buses = {}
        for name, module in modules.items():
            self.outputs[name] = set(port for port in module.ports if module.direction.get(port) == "output")
            self.buses[name] = set(port for port in module.ports if port in module.ranges)
        self.connectivity = {}
        self.module_at = {(): top}

    def is_block(self, cell):
        return cell in self.modules

    def level(self, path):
        if path not in self.module_at:
            self.module_at[path] = self.level(path[:-1]).cell(path[-1])
        name = self.module_at[path]
        if name not in self.connectivity:
            self.connectivity[name] = Level(self.modules[name], self.outputs, self.buses)
        return self.connectivity[name]


def display(path, name):
    name = name.lstrip("\\")
    return "/".join(list(path) + [name])


# CHAIN TRACING
class Tracer:
    def __init__(self, design):
        self.design = design
        self.clocks = {}

    def follow(self, path, net, parity):
        """Scan inputs and output ports reached from one net through buffers and inverters."""
        hits = []
        pending = [(path, net, parity)]
        seen = set()
        while pending:
            path, net, parity = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            level = self.design.level(path)
            for name, pin in level.loads.get(net, []):
                cell = level.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    hits.append(("flop", path, name, parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((path, level.net(name, "X"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((path, level.net(name, "Y"), parity ^ 1))
                elif OUTPUT_GATE.match(name) and pin == "A":
                    pending.append((path, level.net(name, "X"), parity))
                elif self.design.is_block(cell) and pin.startswith("scan_in"):
                    pending.append((path + (name,), pin, parity))
            port = level.port_of.get(net)
            if port and level.module.direction.get(port) == "output":
                if path:
                    parent = self.design.level(path[:-1])
                    pending.append((path[:-1], parent.net(path[-1], net), parity))
                elif port == "scan_out":
                    hits.append(("port", path, net, parity))
        return hits

    def clock(self, path, name):
        level = self.design.level(path)
        net = level.net(name, "CLK")
        inverted = 0
        trail = []
        while True:
            key = (path, net)
            if key in self.clocks:
                root, more = self.clocks[key]
                result = (root, inverted ^ more)
                break
            trail.append((key, inverted))
            level = self.design.level(path)
            driver = level.driver.get(net)
            if driver is None:
                result = ("undriven " + display(path, net or "?"), inverted)
                break
            source, pin = driver
            if source == "port":
                if not path:
                    result = (net, inverted)
                    break
                parent = self.design.level(path[:-1])
                net = parent.net(path[-1], net)
                path = path[:-1]
                continue
            cell = level.cell(source)
            if BUFFER.match(cell):
                net = level.net(source, "A")
            elif INVERTER.match(cell):
                net = level.net(source, "A")
                inverted ^= 1
            elif CLOCK_GATE.match(cell):
                net = level.net(source, "CLK")
            else:
                result = (display(path, source) + "/" + pin, inverted)
                break
        for key, phase in trail:
            self.clocks[key] = (result[0], result[1] ^ phase)
        return result

    def trace(self, index):
        path, net, parity = (), "scan_in[%d]" % index, 0
        flops = []
        on_chain = set()
        problems = []
        end = None
        while True:
            hits = self.follow(path, net, parity)
            where = "scan_in[%d]" % index if not flops else display(*flops[-1][:2])
            if not hits:
                problems.append("cut after %s" % where)
                break
            if len(hits) > 1:
                names = ", ".join(display(hit[1], hit[2]) for hit in hits[:4])
                problems.append("forks after %s into %s" % (where, names))
                break
            kind, path, name, parity = hits[0]
            if kind == "port":
                end = name
                break
            if (path, name) in on_chain:
                problems.append("loops back to %s" % display(path, name))
                break
            on_chain.add((path, name))
            flops.append((path, name, parity))
            level = self.design.level(path)
            net = level.net(name, "Q")
            if net is None:
                net = level.net(name, "Q_N")
                parity ^= 1
            if net is None:
                problems.append("%s has no output connected" % display(path, name))
                break
        expected_end = "scan_out[%d]" % index
        if end is not None and end != expected_end:
            problems.append("ends at %s" % end)
        return flops, parity, problems


def all_flops(design, path=()):
    scan, plain = [], []
    for name, (cell, _) in design.level(path).module.instances.items():
        if SCAN_FLOP.match(cell):
            scan.append((path, name))
        elif PLAIN_FLOP.match(cell):
            plain.append((path, name))
        elif design.is_block(cell):
            more_scan, more_plain = all_flops(design, path + (name,))
            scan.extend(more_scan)
            plain.extend(more_plain)
    return scan, plain


# TESTBENCH
def write_testbench(path, top, module, chains, clock_ports):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    segment = longest + 16
    cycles = 5 * segment
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_flush_tb;")
    add("  localparam int CHAINS = %d;" % count)
    add("  localparam int SEGMENT = %d;  // longest chain plus 16" % segment)
    add("  localparam int CYCLES = 5 * SEGMENT;")
    add("")
    add("  logic clock = 1'b0;")
    add("  logic [CHAINS-1:0] scan_in = '0;")
    add("  wire [CHAINS-1:0] scan_out;")
    add("  logic [CHAINS-1:0] sent [CYCLES];")
    add("  logic [CHAINS-1:0] inverted;")
    add("  logic [30:0] lfsr [CHAINS];")
    add("  int length [CHAINS];")
    add("  int compared [CHAINS];")
    add("  int wrong [CHAINS];")
    add("  int first_wrong [CHAINS];")
    add("  int failed;")
    add("")
    add("  always #%d clock = ~clock;" % (PERIOD // 2))
    add("")
    add("  // DESIGN")
    add("  %s u_dut (" % top)
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction != "input":
            connections.append(".%s()" % port)
        elif port in clock_ports or port.endswith("clk"):
            connections.append(".%s(clock)" % port)
        elif port.endswith("rst_n") or port in ("scan_en", "scan_mode"):
            connections.append(".%s(1'b1)" % port)
        else:
            connections.append(".%s('0)" % port)
    add(",\n".join("    " + connection for connection in connections))
    add("  );")
    add("")
    add("  // CHAIN LENGTHS")
    add("  initial begin")
    for index, chain in enumerate(chains):
        add("    length[%d] = %d;" % (index, chain["length"]))
    add("    inverted = %d'b%s;" % (count, "".join(str(chain["parity"]) for chain in reversed(chains))))
    add("  end")
    add("")
    add("  // Zeros, ones and 0011 take one segment each and the pseudo-random bits two.")
    add("  // A segment is longer than every chain, so each pattern fills every chain once.")
    add("  function automatic logic pattern(int cycle, int chain);")
    add("    logic bit_out;")
    add("    if (cycle < SEGMENT)")
    add("      return 1'b0;")
    add("    if (cycle < 2 * SEGMENT)")
    add("      return 1'b1;")
    add("    if (cycle < 3 * SEGMENT)")
    add("      return ((cycle - 2 * SEGMENT) >> 1) & 1;")
    add("    bit_out = lfsr[chain][30];")
    add("    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};")
    add("    return bit_out;")
    add("  endfunction")
    add("")
    add("  // SHIFT")
    add("  // Inputs change and outputs are sampled at the falling edge, half a period away")
    add("  // from the capture edge. The output before rising edge n carries the bit sent")
    add("  // before edge n - length.")
    add("  initial begin")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      lfsr[chain] = 31'h2545_F491 ^ (31'(chain) * 31'h0137_3A65);")
    add("      compared[chain] = 0;")
    add("      wrong[chain] = 0;")
    add("      first_wrong[chain] = -1;")
    add("    end")
    add("")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        if (cycle >= length[chain]) begin")
    add("          compared[chain]++;")
    add("          if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain])) begin")
    add("            wrong[chain]++;")
    add("            if (first_wrong[chain] < 0)")
    add("              first_wrong[chain] = cycle;")
    add("          end")
    add("        end")
    add("        sent[cycle][chain] = pattern(cycle, chain);")
    add("      end")
    add("      scan_in = sent[cycle];")
    add("      @(negedge clock);")
    add("    end")
    add("")
    add("    // RESULTS")
    add("    failed = 0;")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      if (wrong[chain] == 0 && compared[chain] == CYCLES - length[chain])")
    add('        $display("PASS  chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);')
    add("      else begin")
    add('        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",')
    add("                 chain, length[chain], wrong[chain], compared[chain], first_wrong[chain]);")
    add("        failed++;")
    add("      end")
    add("    end")
    add("    if (failed != 0)")
    add('      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);')
    add('    $display("SCAN FLUSH PASS: %0d chains, %0d cycles", CHAINS, CYCLES);')
    add("    $finish;")
    add("  end")
    add("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return cycles


# COMMANDS
def load(top, netlist, blocks):
    for path in [netlist] + blocks + CELL_MODELS:
        if not os.path.isfile(path):
            sys.exit("cannot read %s" % path)
    modules = {}
    for path in [netlist] + blocks:
        parse_verilog(path, modules)
    if top not in modules:
        sys.exit("module %s not found in %s" % (top, netlist))
    return Design(top, modules, cell_outputs(CELL_MODELS))


def trace_command(args):
    design = load(args.top, args.netlist, args.block)
    top = design.modules[args.top]
    if "scan_in" not in top.ranges:
        sys.exit("%s has no scan_in bus" % args.top)
    msb, lsb = top.ranges["scan_in"]
    count = abs(msb - lsb) + 1
    tracer = Tracer(design)
    failures = []
    chains = []
    owner = {}

    for index in range(count):
        flops, parity, problems = tracer.trace(index)
        clocks = sorted(set(tracer.clock(path, name) for path, name, _ in flops))
        clock = ", ".join(("~" if inverted else "") + root for root, inverted in clocks) or "none"
        if len(clocks) > 1:
            problems.append("mixes clocks %s" % clock)
        for root, _ in clocks:
            if top.direction.get(root) != "input":
                problems.append("is clocked from %s, not from an input port" % root)
        if flops and FIRST_STAGE in flops[-1][1]:
            problems.append("ends on the synchronizer stage %s" % display(*flops[-1][:2]))
        for path, name, _ in flops:
            if (path, name) in owner:
                problems.append("shares %s with chain %d" % (display(path, name), owner[(path, name)]))
            owner.setdefault((path, name), index)
        chains.append({
            "index": index,
            "length": len(flops),
            "parity": parity,
            "clock": clock,
            "roots": [root for root, _ in clocks],
            "first": display(*flops[0][:2]) if flops else "-",
            "last": display(*flops[-1][:2]) if flops else "-",
        })
        for problem in problems:
            failures.append("chain %d %s" % (index, problem))
        if not flops and not problems:
            failures.append("chain %d holds no flop" % index)

    scan, plain = all_flops(design)
    missing = [flop for flop in scan if flop not in owner]
    if missing:
        names = ", ".join(display(*flop) for flop in missing[:5])
        failures.append("%d scan flops on no chain (%s%s)" % (len(missing), names, ", ..." if len(missing) > 5 else ""))
    if plain:
        names = ", ".join(display(*flop) for flop in plain[:5])
        failures.append("%d flops without scan (%s%s)" % (len(plain), names, ", ..." if len(plain) > 5 else ""))

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "chains.txt")
    with open(report, "w") as out:
        out.write("%-6s %7s %-9s %-10s %s\n" % ("chain", "flops", "polarity", "clock", "first ... last"))
        for chain in chains:
            out.write("%-6d %7d %-9s %-10s %s ... %s\n" % (
                chain["index"], chain["length"], "inverted" if chain["parity"] else "true",
                chain["clock"], chain["first"], chain["last"]))
        out.write("%d scan flops, %d on chains\n" % (len(scan), len(owner)))
    print(open(report).read(), end="")

    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        return 1

    clock_ports = set(root for chain in chains for root in chain["roots"])
    cycles = write_testbench(os.path.join(args.out, "scan_flush_tb.sv"), args.top, top, chains, clock_ports)
    print("PASS  every scan flop on exactly one chain, %d chains traced" % count)
    print("testbench %s: %d cycles of %d ns" % (os.path.join(args.out, "scan_flush_tb.sv"), cycles, PERIOD))
    return 0


def replace_pin(text, instance, pin, net):
    found = re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(instance), text, re.M)
    if not found:
        sys.exit("instance %s not found" % instance.lstrip("\\"))
    stop = text.index(";", found.start())
    body = text[found.start():stop]
    net = net + " " if net.startswith("\\") else net
    body, count = re.subn(r"\.%s\([^)]*\)" % pin, lambda _: ".%s(%s)" % (pin, net), body)
    if count != 1:
        sys.exit("no %s pin on %s" % (pin, instance.lstrip("\\")))
    return text[:found.start()] + body + text[stop:]


def break_command(args):
    design = load(args.top, args.netlist, [])
    flops, _, problems = Tracer(design).trace(args.chain)
    if problems or len(flops) < 3:
        sys.exit("chain %d cannot be broken: %s" % (args.chain, "; ".join(problems) or "too short"))
    level = design.level(())
    middle = len(flops) // 2
    victim = flops[middle][1]
    text = open(args.netlist).read()

    if args.fault == "skip":
        skipped = flops[middle - 1][1]
        source = level.net(flops[middle - 2][1], "Q")
        text = replace_pin(text, victim, "SCD", source)
        print("chain %d: %s now takes its scan input from %s, so %s is skipped" % (
            args.chain, victim.lstrip("\\"), source.lstrip("\\"), skipped.lstrip("\\")))
    else:
        # The clock comes 1 ns late, far more than any clock-to-output delay in
        # simulation, so the flop takes the bit that its predecessor has just launched.
        clock = level.net(victim, "CLK")
        text = replace_pin(text, victim, "CLK", "scan_late_clock")
        tail = text.rindex("endmodule")
        text = (text[:tail] + " wire scan_late_clock;\n buf #1 scan_late_buffer (scan_late_clock, %s);\n\n" % (
            clock + " " if clock.startswith("\\") else clock) + text[tail:])
        print("chain %d: %s now sees its clock 1 ns late" % (args.chain, victim.lstrip("\\")))

    with open(args.out, "w") as out:
        out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a flush testbench.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    trace.add_argument("--out", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--top", required=True)
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--fault", choices=("skip", "late-clock"), default="skip")
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "trace":
        return trace_command(args)
    return break_command(args)


if __name__ == "__main__":
    sys.exit(main())
