#!/usr/bin/env python3
"""Start and ECO layouts compared from their DEFs: outline, macros, pins with their
edges and order, and the standard cells that moved, went or changed size."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

MOVED_LIMIT_PCT = 2.0
FILLER = re.compile(r"^sg13g2_(fill|decap)_")


def statements(lines):
    """DEF statements of a section, each as one string, from '-' to ';'."""
    current = []
    for line in lines:
        text = line.strip()
        if not current and not text.startswith("- "):
            continue
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    design["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif words[0] == "ROW":
                    design["rows"].append(" ".join(words[1:]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, lines):
    if section == "COMPONENTS":
        for text in statements(lines):
            words = text.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", text)
            status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
            design["components"][words[1]] = (words[2], status, x, y, orient)
    elif section == "PINS":
        for text in statements(lines):
            words = text.split()
            fields = dict(re.findall(r"\+ (NET|DIRECTION|USE) (\S+)", text))
            ports = []
            for port in re.split(r"\+ PORT", text)[1:] or [text]:
                shapes = tuple(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port))
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                ports.append((shapes, place.groups() if place else None))
            design["pins"][words[1]] = (fields.get("NET"), fields.get("DIRECTION"), fields.get("USE"), tuple(ports))
    elif section == "NETS":
        for text in statements(lines):
            head, _, wiring = text.partition(" + ")
            words = head.split()
            connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
            design["nets"][words[1]] = (connections, hashlib.sha1(wiring.encode()).hexdigest())


def block_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                masters.add(name)
    return masters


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


# OUTLINE AND MACROS
def compare_outline(start, eco):
    verdict(start["die"] == eco["die"], "die area unchanged" + ("" if start["die"] == eco["die"] else
            f" (was {start['die']}, now {eco['die']})"))
    changed = set(start["rows"]) ^ set(eco["rows"])
    verdict(not changed, f"rows unchanged ({len(start['rows'])} rows)" if not changed else
            f"rows unchanged ({len(changed)} differ, such as {sorted(changed)[0]})")


def compare_macros(start, eco, blocks):
    names = {name for name, entry in start["components"].items() if entry[0] in blocks}
    added = {name for name, entry in eco["components"].items() if entry[0] in blocks} - names
    for name in sorted(names):
        before = start["components"][name]
        after = eco["components"].get(name)
        verdict(after == before, f"macro {name} unchanged" + ("" if after == before else
                f" (was {' '.join(map(str, before))}, now {' '.join(map(str, after)) if after else 'missing'})"))
    verdict(not added, "no macro added" + (f" ({listed(added)})" if added else ""))
    return names | added


# PINS
def pin_edge(pin, die):
    shapes, place = pin[3][0]
    if place is None:
        return None, None
    x, y = int(place[1]), int(place[2])
    xmin, ymin, xmax, ymax = die
    gaps = {"west": x - xmin, "east": xmax - x, "south": y - ymin, "north": ymax - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 2000:
        return None, None
    return edge, (x if edge in ("south", "north") else y)


def describe_pin_change(before, after):
    if after is None:
        return "missing"
    for index, (label, old, new) in enumerate(zip(("net", "direction", "use"), before[:3], after[:3])):
        if old != new:
            return f"{label} {new}, was {old}"
    if len(before[3]) != len(after[3]):
        return f"{len(after[3])} ports, was {len(before[3])}"
    for (old_shapes, old_place), (new_shapes, new_place) in zip(before[3], after[3]):
        old_layers = sorted({shape[0] for shape in old_shapes})
        new_layers = sorted({shape[0] for shape in new_shapes})
        if old_layers != new_layers:
            return f"layer {' '.join(new_layers)}, was {' '.join(old_layers)}"
        if old_shapes != new_shapes:
            return "shape changed"
        if old_place != new_place:
            return f"placed at {' '.join(new_place or ())}, was {' '.join(old_place or ())}"
    return "changed"


def compare_pins(start, eco):
    changed = 0
    for name, before in sorted(start["pins"].items()):
        after = eco["pins"].get(name)
        if after != before:
            changed += 1
            verdict(False, f"pin {name} unchanged ({describe_pin_change(before, after)})")
    added = set(eco["pins"]) - set(start["pins"])
    if added:
        verdict(False, f"no pin added ({listed(added)})")
    if not changed and not added:
        verdict(True, f"every pin unchanged ({len(start['pins'])} pins, supplies included)")

    sides = {}
    orders = {}
    for label, design in (("start", start), ("eco", eco)):
        along_edge = {}
        for name, pin in design["pins"].items():
            edge, along = pin_edge(pin, design["die"])
            if edge:
                along_edge.setdefault(edge, []).append((along, name))
                sides.setdefault(name, {})[label] = edge
        orders[label] = {edge: [name for _, name in sorted(items)] for edge, items in along_edge.items()}
    moved_edge = 0
    for name in sorted(start["pins"]):
        seen = sides.get(name, {})
        if seen.get("start") and seen.get("start") != seen.get("eco"):
            moved_edge += 1
            verdict(False, f"pin {name} on the {seen['start']} edge (now {seen.get('eco') or 'off the edges'})")
    if not moved_edge:
        verdict(True, "every pin on its edge")
    wrong = []
    for edge in ("south", "north", "west", "east"):
        before = [name for name in orders["start"].get(edge, []) if sides[name].get("eco") == edge]
        after = [name for name in orders["eco"].get(edge, []) if sides[name].get("start") == edge]
        if before != after:
            wrong.append(edge)
            first = next(index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1])
            verdict(False, f"pin order on the {edge} edge ({after[first]} where {before[first]} was)")
    if not wrong:
        verdict(True, "pin order on every edge")


# STANDARD CELLS
def compare_cells(start, eco, macros):
    def cells(design):
        return {name: entry for name, entry in design["components"].items()
                if name not in macros and not FILLER.match(entry[0])}

    before = cells(start)
    after = cells(eco)
    removed = set(before) - set(after)
    added = set(after) - set(before)
    kept = set(before) & set(after)
    resized = {name for name in kept if before[name][0] != after[name][0]}
    moved = {name for name in kept if before[name][1:] != after[name][1:]}

    touched = set()
    for name, (connections, _) in eco["nets"].items():
        old = start["nets"].get(name)
        if old is None or old[0] != connections:
            touched.add(name)
    cell_nets = {}
    for name, (connections, _) in eco["nets"].items():
        for component, _ in connections:
            cell_nets.setdefault(component, set()).add(name)
    held_resized = {name for name in resized if cell_nets.get(name, set()) - touched}

    verdict(not removed, "no start cell removed" + (f" ({len(removed)}: {listed(removed)})" if removed else ""))
    verdict(not held_resized, "no held cell resized" +
            (f" ({len(held_resized)}: {listed(held_resized)})" if held_resized else ""))
    outside = len(before) - len(resized)
    share = 100.0 * len(moved) / outside if outside else 0.0
    verdict(share <= MOVED_LIMIT_PCT, f"moved cells {len(moved)} of {outside} ({share:.2f} %), "
            f"limit {MOVED_LIMIT_PCT:.2f} %" + (f": {listed(moved)}" if moved else ""))

    rerouted = {name for name, (connections, wiring) in eco["nets"].items()
                if name in start["nets"] and start["nets"][name][1] != wiring}
    print(f"MEASURE cells_start {len(before)}")
    print(f"MEASURE cells_added {len(added)}")
    print(f"MEASURE cells_removed {len(removed)}")
    print(f"MEASURE cells_resized {len(resized)}")
    print(f"MEASURE cells_moved {len(moved)}")
    print(f"MEASURE moved_share_pct {share:.3f}")
    print(f"MEASURE nets_touched {len(touched)}")
    print(f"MEASURE nets_rerouted {len(rerouted)}")
    print(f"MEASURE nets_rerouted_untouched {len(rerouted - touched)}")
    kinds = {}
    for name in added:
        kinds[after[name][0]] = kinds.get(after[name][0], 0) + 1
    for master, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
        print(f"NOTE  added {count} {master}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen database")
    parser.add_argument("--eco", required=True, help="DEF of the ECO database")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose CLASS BLOCK macros count as macros")
    args = parser.parse_args()

    start = read_def(args.start)
    eco = read_def(args.eco)
    compare_outline(start, eco)
    macros = compare_macros(start, eco, block_masters(args.lef))
    compare_pins(start, eco)
    compare_cells(start, eco, macros)
    print(f"ECO COMPARE {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
