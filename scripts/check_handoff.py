#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def bits(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# NETLIST
# Only the declarations of the named module count, so that the partitions' own ports
# in a netlist that holds both levels are not taken for the top's.
def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = re.match(r"module\s+\\?([\w$]+)", line.strip()).group(1) == top
                continue
            if words[0] == "endmodule":
                if inside:
                    break
                continue
            if not inside:
                continue
            found = DECLARATION.match(line)
            if not found:
                continue
            direction, high, low, names = found.groups()
            for name in names.split(","):
                for bit in bits(name.strip(), high, low):
                    ports[bit] = direction
    return ports


# LEF
def lef_pins(path, top):
    pins = set()
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
            macro = None
        elif macro == top and len(words) >= 2 and words[0] == "PIN":
            pins.add(words[1])
    return pins


# LIBERTY
# A bus counts bit by bit where it lists its pins, and by its type's range where it
# lists none.
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def liberty_pins(path, top):
    types = {}
    buses = {}
    pins = set()
    cells = set()
    stack = []
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append([kind, name, {}])
                if kind == "cell":
                    cells.add(name)
                elif kind == "pin" and in_cell(stack, top):
                    pins.add(name)
                    if len(stack) > 1 and stack[-2][0] == "bus":
                        buses[stack[-2][1]][1] += 1
                elif kind == "bus" and in_cell(stack, top):
                    buses[name] = [None, 0]
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    stack[-1][2][attribute.group(1)] = attribute.group(2)
                    if stack[-1][0] == "bus" and attribute.group(1) == "bus_type" and in_cell(stack, top):
                        buses[stack[-1][1]][0] = attribute.group(2)
            for _ in range(line.count("}")):
                if not stack:
                    break
                kind, name, attributes = stack.pop()
                if kind == "type":
                    types[name] = (attributes.get("bit_from"), attributes.get("bit_to"))
    for name, (bus_type, listed) in buses.items():
        if not listed and bus_type in types:
            pins.update(bits(name, *types[bus_type]))
    return pins, cells


def in_cell(stack, top):
    return any(kind == "cell" and name == top for kind, name, _ in stack)


# VERDICTS
failures = 0


def verdict(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS  " if passed else "FAIL  ") + text)


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder of one level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist that gives the ports")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    args = parser.parse_args()
    folder = Path(args.dir)

    ports = netlist_ports(args.netlist, args.top)
    verdict(bool(ports), f"{args.top} has ports in {args.netlist} ({len(ports)})")

    lef = folder / f"{args.top}.lef"
    if lef.is_file():
        missing = set(ports) - lef_pins(lef, args.top)
        verdict(not missing, f"every port of {args.top} is a pin in {lef.name}" +
                (f" ({len(missing)} missing: {listed(missing)})" if missing else ""))
    else:
        verdict(False, f"{lef} exists")

    for corner in args.corners:
        liberty = folder / f"{args.top}_{corner}.lib"
        verdict(liberty.is_file(), f"{liberty.name} exists")
    liberty = folder / f"{args.top}_{args.corners[0]}.lib"
    if liberty.is_file():
        pins, cells = liberty_pins(liberty, args.top)
        verdict(args.top in cells, f"{liberty.name} holds the cell {args.top}")
        missing = set(ports) - pins
        verdict(not missing, f"every port of {args.top} is a pin in {liberty.name}" +
                (f" ({len(missing)} missing: {listed(missing)})" if missing else ""))

    # The hand-off constraints must stand alone.
    for sdc in sorted(folder.glob("*.sdc")):
        sourced = [line.split()[1] for line in sdc.read_text().splitlines()
                   if line.split()[:1] == ["source"] and len(line.split()) > 1]
        verdict(not sourced, f"{sdc.name} sources no file" + (f" (sources {listed(sourced)})" if sourced else ""))

    print(f"HANDOFF CHECK {args.top} {'PASS' if not failures else 'FAIL'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
