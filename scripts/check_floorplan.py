#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# TARGETS
# Outlines as derived in the plan's floorplan section. Utilization is taken at the
# start of placement (after the scan swap and tie cells), over the rows that the
# level's own cells may use.
TARGETS = {
    "spi4rx_port": {
        "die": (1307.52, 1632.96),
        "utilization": 0.62,
        "utilization_margin": 0.02,
        "macro_count": 4,
        "macro_halo": 2.0,
        "north_band": 30.0,
        "side_strip": 155.0,
        "pair_channel": (55.0, 65.0),
        "signal_top": "Metal5",
        "supply_top": "TopMetal1",
        "grid": ["Metal5", "TopMetal1"],
        "chains": {"rx_clk": 5, "sys_clk": 1},
        "pins": {
            "south": [r"rx_sample\[", r"rx_stat\[", r"rx_clk$"],
            "north": [r"sys_clk$", r"sys_rst_n$", r"rx_rst_n$", r"scan_", r"reg_", r"rd_", r"sts_"],
        },
        "lane_order": [0, 1, 2, 3, 4, 5, 6, 7, 16, 8, 9, 10, 11, 12, 13, 14, 15],
    },
    "spi4rx": {
        "die": (5360.64, 2060.10),
        "aspect": (2.45, 2.75),
        "utilization": 0.68,
        "utilization_margin": 0.02,
        "block_count": 4,
        "south_strip": (20.0, 30.0),
        "block_channel": (10.0, 30.0),
        "north_band": (380.0, 420.0),
        "signal_top": "TopMetal1",
        "supply_top": "TopMetal2",
        "grid": ["TopMetal1", "TopMetal2"],
        "chains": {"sys_clk": 7, "axi_clk": 1},
        "block_chains": 24,
        "pins": {
            "south": [r"rx\d_sample\[", r"rx\d_stat\[", r"rx\d_clk$"],
            "north": [r"seg_"],
            "west": [r"axi_", r"sys_clk$", r"axi_clk$", r"sys_rst_n$", r"axi_rst_n$", r"rx\d_rst_n$", r"scan_"],
        },
    },
}

# The compact outline of release 1.2 changes these targets of each level.
VARIANTS = {
    "compact": {
        "spi4rx_port": {"die": (1221.12, 1632.96), "utilization": 0.68},
        "spi4rx": {"die": (4975.68, 1969.38), "utilization": 0.65, "utilization_margin": 0.05,
                   "north_band": (300.0, 320.0)},
    },
}

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


class Checker:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0

    # A failed item whose key signoff/pending lists is reported as open and does not
    # count as a failure.
    def expect(self, condition, message, key=None):
        if condition:
            print("PASS  " + message)
        elif key and f"{self.level}/floorplan/{key}" in self.pending:
            print(f"OPEN  {message} (listed as {self.level}/floorplan/{key})")
        else:
            print("FAIL  " + message)
            self.failures += 1


def read_pending(path):
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    return keys


# LEF AND DEF READING
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(value) / scale for value in die.groups()]
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M)
    design["rows"] = [(float(x) / scale, float(y) / scale, int(count) * float(step) / scale) for x, y, count, _, step in rows]
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            components[words[1]] = {
                "master": words[2],
                "x": float(place.group(2)) / scale,
                "y": float(place.group(3)) / scale,
                "orient": place.group(4),
            }
        else:
            components[words[1]] = {"master": words[2], "x": None, "y": None, "orient": None}
    design["components"] = components
    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        }
    design["pins"] = pins
    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    design["nets"] = nets
    special_layers = set()
    special_points = []
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        stripes = re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        for layer, width, x, y, x_end, y_end in stripes:
            if int(width) == 0:
                continue
            x_end = x if x_end == "*" else x_end
            y_end = y if y_end == "*" else y_end
            special_points.append((layer, (float(x) + float(x_end)) / (2 * scale), (float(y) + float(y_end)) / (2 * scale)))
    design["special_layers"] = special_layers
    design["special_points"] = special_points
    return design


def read_flow_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{} ")
    return settings


# GEOMETRY
def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edge_of(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(die[2] - pin["x"]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def layer_rank(name):
    return LAYERS.index(name) if name in LAYERS else -1


# SCAN CHAINS
class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        self.inputs_of = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = net
                if inst != "PIN" and pin not in OUTPUT_PINS and pin != "CLK":
                    self.inputs_of.setdefault(inst, []).append(pin)
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components.get(inst, {}).get("master", "")

    def clock_source(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return net
            cell, pin = driver
            master = self.master(cell)
            if "slgcp" in master or "lgcp" in master:
                net = self.net_of.get((cell, "CLK"))
            elif "buf" in master:
                net = self.net_of.get((cell, "A"))
            else:
                return net
        return None

    def cone(self, net, depth=64):
        """Names the flops, cells and input ports that reach a net through logic."""
        found = set()
        pending = [(net, 0)]
        while pending:
            current, level = pending.pop()
            driver = self.driver.get(current)
            if driver is None or level > depth:
                continue
            inst, _ = driver
            if inst == "PIN":
                found.add(driver[1])
                continue
            if inst in found:
                continue
            found.add(inst)
            if self.master(inst).startswith("sg13g2_sdf"):
                continue
            for pin in self.inputs_of.get(inst, []):
                pending.append((self.net_of.get((inst, pin)), level + 1))
        return found

    def follow(self, net):
        """Yields the loads reached from a net, through buffers and inverters."""
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if pin == "A" and master.startswith("sg13g2_buf"):
                    pending.append(self.net_of.get((inst, "X")))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    pending.append(self.net_of.get((inst, "Y")))
                else:
                    yield inst, pin


def trace_chain(netlist, design, start_net):
    flops = []
    net = start_net
    for _ in range(100000):
        scan_loads = [(inst, pin) for inst, pin in netlist.follow(net) if pin in ("SCD", "scan_in") or pin.startswith("scan_in[")]
        sdc = [(inst, pin) for inst, pin in scan_loads if pin == "SCD"]
        if len(sdc) == 1:
            inst = sdc[0][0]
            flops.append(inst)
            net = netlist.net_of.get((inst, "Q"))
            continue
        return flops, net
    return flops, None


def check_chains(checker, design, target, level):
    netlist = Netlist(design)
    all_flops = {name for name, component in design["components"].items() if component["master"].startswith("sg13g2_sdf")}
    on_chain = set()
    counts = {}
    port_inputs = sorted((name for name in design["pins"] if re.match(r"scan_in\[\d+\]$", name)), key=lambda name: int(name[8:-1]))
    block_chains = 0
    for port in port_inputs:
        index = port[8:-1]
        start = netlist.net_of.get(("PIN", port))
        flops, end = trace_chain(netlist, design, start) if start else ([], None)
        if not flops:
            block_loads = [(inst, pin) for inst, pin in netlist.follow(start)] if start else []
            if any(pin.startswith("scan_in[") for _, pin in block_loads):
                block_chains += 1
                continue
            checker.expect(False, f"chain {index} reaches no scan flop")
            continue
        clocks = {netlist.clock_source(flop) for flop in flops}
        clock = clocks.pop() if len(clocks) == 1 else None
        checker.expect(clock is not None, f"chain {index}: {len(flops)} flops on one clock ({clock})")
        counts[clock] = counts.get(clock, 0) + 1
        checker.expect("stage1_q" not in flops[-1], f"chain {index} does not end on a synchronizer's first stage")
        sources = netlist.cone(netlist.net_of.get(("PIN", f"scan_out[{index}]")))
        reaches_port = flops[-1] in sources and "scan_en" in sources
        checker.expect(reaches_port, f"chain {index} reaches scan_out[{index}] through a gate with scan_en")
        on_chain.update(flops)
    for clock, expected in target["chains"].items():
        checker.expect(counts.get(clock, 0) == expected, f"{counts.get(clock, 0)} chains on {clock}, target {expected}")
    if "block_chains" in target:
        checker.expect(block_chains == target["block_chains"], f"{block_chains} chains pass through the partitions, target {target['block_chains']}")
    checker.expect(on_chain == all_flops, f"{len(on_chain)} of {len(all_flops)} scan flops are on a chain")


# FLOORPLAN
def check_partition(checker, design, sizes, target):
    die = design["die"]
    macros = {name: component for name, component in design["components"].items() if component["master"].startswith("RM_IHPSG13")}
    checker.expect(len(macros) == target["macro_count"], f"{len(macros)} SRAMs, target {target['macro_count']}")
    boxes = {name: box(component, sizes) for name, component in macros.items()}
    for name, component in macros.items():
        checker.expect(component["orient"] in ("N", "FS"), f"{name} is R0 or MX ({component['orient']})")
        north_gap = die[3] - boxes[name][3]
        checker.expect(north_gap >= target["north_band"], f"{name} leaves a north pin band of {north_gap:.1f} um")
        checker.expect(boxes[name][0] - die[0] >= target["side_strip"] and die[2] - boxes[name][2] >= target["side_strip"],
                       f"{name} leaves strips of {boxes[name][0] - die[0]:.1f} and {die[2] - boxes[name][2]:.1f} um")
    stack = sorted(macros, key=lambda name: -boxes[name][1])
    for upper, lower in zip(stack[0::2], stack[1::2]):
        faced = macros[upper]["orient"] == "N" and macros[lower]["orient"] == "FS"
        channel = boxes[upper][1] - boxes[lower][3]
        low, high = target["pair_channel"]
        checker.expect(faced and low <= channel <= high,
                       f"pair {upper} ({macros[upper]['orient']}) over {lower} ({macros[lower]['orient']}): "
                       f"pin edges face a channel of {channel:.1f} um")
    check_keepouts(checker, design, sizes, boxes, target["macro_halo"])
    check_grid(checker, design, boxes, target)


def check_top(checker, design, sizes, target):
    die = design["die"]
    blocks = {name: component for name, component in design["components"].items() if component["master"] == "spi4rx_port"}
    checker.expect(len(blocks) == target["block_count"], f"{len(blocks)} partitions, target {target['block_count']}")
    boxes = {name: box(component, sizes) for name, component in blocks.items()}
    row = sorted(blocks, key=lambda name: boxes[name][0])
    checker.expect(row == sorted(blocks), f"partitions in a row from west to east: {', '.join(row)}")
    for name in row:
        checker.expect(blocks[name]["orient"] == "N", f"{name} is R0 ({blocks[name]['orient']})")
        strip = boxes[name][1] - die[1]
        low, high = target["south_strip"]
        checker.expect(low <= strip <= high, f"{name} sits {strip:.1f} um above the south edge")
        band = die[3] - boxes[name][3]
        low, high = target["north_band"]
        checker.expect(low <= band <= high, f"{name} leaves a top band of {band:.1f} um")
    for west, east in zip(row, row[1:]):
        channel = boxes[east][0] - boxes[west][2]
        low, high = target["block_channel"]
        checker.expect(low <= channel <= high, f"channel of {channel:.1f} um between {west} and {east}")
    check_keepouts(checker, design, sizes, boxes, 0.0)
    check_grid(checker, design, {}, target)
    width = die[2] - die[0]
    height = die[3] - die[1]
    low, high = target["aspect"]
    checker.expect(low <= width / height <= high, f"outline {width / height:.2f}:1, target {low} to {high}", "aspect")
    for name in row:
        port = name[-1]
        for pin_name, pin in design["pins"].items():
            if pin_name.startswith(f"rx{port}_") and not pin_name.endswith("_rst_n") and pin["x"] is not None:
                inside = boxes[name][0] <= pin["x"] <= boxes[name][2]
                if not inside:
                    checker.expect(False, f"{pin_name} lies over {name}")
                    break
        else:
            checker.expect(True, f"rx{port}_ pins lie over {name}")


def core_area(design):
    if not design["rows"]:
        return 0.0
    left = min(x for x, _, _ in design["rows"])
    bottom = min(y for _, y, _ in design["rows"])
    right = max(x + width for x, _, width in design["rows"])
    top = max(y for _, y, _ in design["rows"]) + 3.78
    return (right - left) * (top - bottom)


def check_keepouts(checker, design, sizes, boxes, halo):
    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["x"] is None or component["master"] not in sizes:
            continue
        cell = box(component, sizes)
        for macro, outline in boxes.items():
            keepout = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
            if overlaps(cell, keepout):
                intruders.append((name, macro))
    checker.expect(not intruders, f"no cell within {halo} um of a macro" + (f" ({intruders[0][0]} at {intruders[0][1]})" if intruders else ""))
    sites = [row for row in design["rows"]]
    cut = [row for row in sites if any(overlaps((row[0], row[1], row[0] + row[2], row[1] + 3.78),
                                                (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for b in boxes.values())]
    checker.expect(not cut, f"no placement row under a macro or its keep-out ({len(cut)} found)")


# The level's own cells over the rows that they may use. At the top the partitions'
# row (partitions, channels and the margins beside them) is kept free of cells.
def check_utilization(checker, design, sizes, target):
    if design is None:
        checker.expect(False, "utilization at the start of placement: no floorplan DEF given")
        return
    hard = {name for name, component in design["components"].items()
            if component["master"] == "spi4rx_port" or component["master"].startswith("RM_IHPSG13")}
    cells = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                for name, component in design["components"].items() if name not in hard and component["master"] in sizes)
    unknown = sorted({component["master"] for name, component in design["components"].items()
                      if name not in hard and component["master"] not in sizes})
    checker.expect(not unknown, "every cell's size is known" + (f" ({unknown[0]} is not)" if unknown else ""))
    if not design["rows"]:
        checker.expect(False, "utilization at the start of placement: the floorplan DEF has no rows")
        return
    core = core_area(design)
    boxes = [box(design["components"][name], sizes) for name in hard if design["components"][name]["x"] is not None]
    if any(design["components"][name]["master"] == "spi4rx_port" for name in hard):
        low = min(b[1] for b in boxes)
        high = max(b[3] for b in boxes)
        blocked = (high - low) * core_width(design)
    else:
        blocked = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    if core - blocked <= 0:
        checker.expect(False, f"utilization at the start of placement: no free rows ({core - blocked:.0f} um2)", "utilization")
        return
    utilization = cells / (core - blocked)
    goal = target["utilization"]
    margin = target["utilization_margin"]
    checker.expect(abs(utilization - goal) <= margin + 1e-9,
                   f"utilization at the start of placement {100 * utilization:.1f} %, target {100 * goal:.0f} % "
                   f"(within {100 * margin:.0f} points)", "utilization")


def check_grid(checker, design, boxes, target):
    for layer in target["grid"]:
        points = [(x, y) for name, x, y in design["special_points"] if name == layer]
        outside = [(x, y) for x, y in points if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes.values())]
        checker.expect(bool(outside), f"supply straps on {layer} over the core ({len(outside)} segments outside the macros)", "grid")


def core_width(design):
    left = min(x for x, _, _ in design["rows"])
    right = max(x + width for x, _, width in design["rows"])
    return right - left


def check_pins(checker, design, target):
    die = design["die"]
    unplaced = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and pin["x"] is None]
    checker.expect(not unplaced, f"every signal pin is placed ({len(unplaced)} unplaced)")
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["x"] is None:
            continue
        for edge, patterns in target["pins"].items():
            if any(re.match(pattern, name) for pattern in patterns) and edge_of(pin, die) != edge:
                wrong.append(f"{name} on the {edge_of(pin, die)} edge, target {edge}")
    checker.expect(not wrong, "every pin on its edge" + (f" ({wrong[0]}, {len(wrong)} in all)" if wrong else ""))
    if "lane_order" in target:
        samples = sorted((pin["x"], int(name[10:-1]) // 32) for name, pin in design["pins"].items()
                         if re.match(r"rx_sample\[\d+\]$", name) and pin["x"] is not None)
        runs = [lane for index, (_, lane) in enumerate(samples) if index == 0 or samples[index - 1][1] != lane]
        checker.expect(runs == target["lane_order"], f"rx_sample lanes from west to east: {runs}")
        clock = design["pins"].get("rx_clk")
        middle = (die[0] + die[2]) / 2
        checker.expect(clock is not None and edge_of(clock, die) == "south" and abs(clock["x"] - middle) <= 60.0,
                       "rx_clk at the middle of the south edge")
    signal_top = layer_rank(target["signal_top"])
    high = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and layer_rank(pin["layer"]) > signal_top]
    checker.expect(not high, f"signal pins on {target['signal_top']} or below ({len(high)} above)")


def check_layers(checker, design, settings, target):
    layers = settings.get("signal_layers", "")
    top = layers.split("-")[-1] if layers else ""
    checker.expect(top in LAYERS and layer_rank(top) <= layer_rank(target["signal_top"]),
                   f"flow routes signals up to {top or 'an unset layer'}, limit {target['signal_top']}")
    supply_top = layer_rank(target["supply_top"])
    above = sorted(layer for layer in design["special_layers"] if layer_rank(layer) > supply_top)
    checker.expect(not above, f"supply wires up to {target['supply_top']}" + (f" (found {', '.join(above)})" if above else ""))
    chains = sum(int(settings.get(key, 0)) for key in ("rx_chains", "sys_chains", "axi_chains"))
    checker.expect(chains == sum(target["chains"].values()), f"flow stitches {chains} chains, target {sum(target['chains'].values())}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", help="DEF at the start of placement, for utilization")
    parser.add_argument("--flow", required=True, help="the level's setup.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF of hardened blocks")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--variant", choices=sorted(VARIANTS))
    args = parser.parse_args()

    target = dict(TARGETS[args.level])
    if args.variant:
        target.update(VARIANTS[args.variant][args.level])
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"))
    lefs += args.lef
    inputs = lefs + [args.def_file, args.flow] + ([args.floorplan] if args.floorplan else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("FAIL  cannot read " + ", ".join(missing))
        return 1

    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    settings = read_flow_settings(args.flow)
    name = f"{args.level}_{args.variant}" if args.variant else args.level
    checker = Checker(name, read_pending(args.pending))

    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    expected = target["die"]
    checker.expect(abs(width - expected[0]) <= 0.01 * expected[0] and abs(height - expected[1]) <= 0.01 * expected[1],
                   f"die {width:.2f} x {height:.2f} um, target about {expected[0]:.0f} x {expected[1]:.0f} um")
    if args.level == "spi4rx_port":
        check_partition(checker, design, sizes, target)
    else:
        check_top(checker, design, sizes, target)
    check_utilization(checker, read_def(args.floorplan) if args.floorplan else None, sizes, target)
    check_pins(checker, design, target)
    check_layers(checker, design, settings, target)
    check_chains(checker, design, target, args.level)

    print(f"{checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
