#!/usr/bin/env python3
"""Counts the nets of a placed top that cross each vertical cut of the band."""

import argparse
import collections
import re
import sys


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL  no {section} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


# Pin centres of the hardened blocks, from their abstracts, relative to the origin.
def read_block_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 5 and words[0] == "RECT" and (macro, pin) not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return pins


def group_of(name):
    name = name.replace("\\", "")
    for prefix, group in (("u_merge.g_port", "merge staging"), ("u_merge.g_out", "merge output"),
                          ("u_merge", "merge control"), ("u_sched", "schedulers"), ("u_axi", "register bus"),
                          ("u_port", "partitions")):
        if name.startswith(prefix):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--band-from", type=float, required=True, help="south edge of the band, um")
    parser.add_argument("--cut", type=float, action="append", required=True, help="x of a cut, um")
    parser.add_argument("--pitch", type=float, default=0.42, help="horizontal track pitch, um")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--sweep", type=float, help="also report the worst cut at this step, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    block_pins = read_block_pins(args.lef)
    places = {}
    masters = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            places[words[1]] = (float(place.group(1)) / scale, float(place.group(2)) / scale)
            masters[words[1]] = words[2]
    pins = {}
    for statement in statements(text, "PINS"):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            pins[statement.split()[1]] = (float(place.group(1)) / scale, float(place.group(2)) / scale)

    # A net crosses a cut when its pins lie on both sides of it, and counts against the
    # band when any of its pins lies in the band.
    crossing = {cut: collections.Counter() for cut in args.cut}
    spans = []
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        points = []
        groups = set()
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if instance == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif instance in places:
                x, y = places[instance]
                dx, dy = block_pins.get((masters[instance], pin.replace("\\", "")), (0.0, 0.0))
                points.append((x + dx, y + dy))
                groups.add(group_of(instance))
        if len(points) < 2 or max(y for _, y in points) < args.band_from:
            continue
        xs = [x for x, _ in points]
        spans.append((min(xs), max(xs)))
        label = "merge staging" if "merge staging" in groups else sorted(groups)[0] if groups else "ports"
        for cut in args.cut:
            if min(xs) < cut < max(xs):
                crossing[cut][label] += 1
    tracks = 2 * int((die[3] - args.band_from) / args.pitch)
    for cut in args.cut:
        total = sum(crossing[cut].values())
        detail = ", ".join(f"{group} {count}" for group, count in crossing[cut].most_common())
        print(f"MEASURE  cut at x {cut:.1f} um: {total} nets against {tracks} Metal3 and Metal5 tracks "
              f"({100.0 * total / tracks:.0f} %): {detail}")
    if args.sweep:
        steps = int((die[2] - die[0]) / args.sweep)
        counts = [(sum(1 for low, high in spans if low < die[0] + step * args.sweep < high), die[0] + step * args.sweep)
                  for step in range(1, steps)]
        worst, where = max(counts)
        print(f"MEASURE  worst cut of a {args.sweep:.0f} um sweep at x {where:.1f} um: {worst} nets against {tracks} "
              f"Metal3 and Metal5 tracks ({100.0 * worst / tracks:.0f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
