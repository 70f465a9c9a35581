#!/usr/bin/env python3
"""Targets that the sign-off command does not judge, from its reports and the project's own logs."""

import argparse
import json
import os
import re
import sys

IR_SHARE = {"spi4rx_port": 2.0, "spi4rx": 1.0}
IR_LIMIT = 3.0


def read_pending(path):
    rows = {}
    if os.path.isfile(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


class Judge:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0

    def item(self, key, passed, message):
        if passed:
            print(f"PASS  {message}")
        elif key in self.pending:
            print(f"OPEN  {message} ({key}: {self.pending[key]})")
        else:
            print(f"FAIL  {message} ({key})")
            self.failures += 1

    def missing(self, message):
        print(f"FAIL  {message}")
        self.failures += 1


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat timing logs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--suffix", default="", help="suffix of the runs' names, _eco for the ECO's runs")
    args = parser.parse_args()
    judge = Judge(read_pending(args.pending))

    # SIGN-OFF REPORTS
    reports = {}
    for level in IR_SHARE:
        path = os.path.join(args.signoff, level + args.suffix, "report.json")
        if not os.path.isfile(path):
            judge.missing(f"cannot read {path}")
            continue
        reports[level] = json.load(open(path))
        print(f"NOTE  {level}: sign-off verdict {reports[level].get('verdict')} in {path}")

    # IR DROP SPLIT
    # Each level's run holds its own drop to its share. The drops add, so their sum is
    # held to the specification's limit here.
    drops = {}
    for level, share in IR_SHARE.items():
        if level not in reports:
            continue
        drop = figure(reports[level], "ir_drop_pct")
        if drop is None:
            judge.missing(f"{level}: no ir_drop_pct in its sign-off report")
            continue
        drops[level] = drop
        print(f"MEASURE {level} ir_drop_pct {drop:.2f} (share {share:.1f})")
    if len(drops) == len(IR_SHARE):
        total = sum(drops.values())
        judge.item("ir_drop_total", total <= IR_LIMIT, f"static IR drop of both levels {total:.2f} %, limit {IR_LIMIT:.1f} %")

    # UTILIZATION AND AREA
    for level, report in reports.items():
        for name in ("utilisation_pct", "die_area_um2", "cell_area_um2", "placed_cells"):
            value = figure(report, name)
            if value is None:
                judge.missing(f"{level}: no {name} in its sign-off report")
            else:
                print(f"MEASURE {level} {name} {value:.1f}")

    # CLOCKS ACROSS THE HIERARCHY
    # The flat timing logs give the latency at every register clock pin of both levels.
    found = 0
    for name in sorted(os.listdir(args.flat)) if os.path.isdir(args.flat) else []:
        if not name.endswith(".log"):
            continue
        for line in open(os.path.join(args.flat, name)):
            if line.startswith("MEASURE") and "across both levels" in line:
                print(line.rstrip())
                found += 1
    if not found:
        judge.missing(f"no clock latency across both levels in {args.flat}/*.log")

    # CLOCK SLEW
    # No constraint limits the slew on clock paths, so there is no limit to measure it against.
    constraints = [os.path.join("constraints", name) for name in sorted(os.listdir("constraints"))]
    limited = [path for path in constraints if re.search(r"set_max_transition.*-clock_path", open(path).read())]
    if limited:
        judge.missing(f"clock-path slew limits in {', '.join(limited)} have no measurement")
    else:
        print("NOTE  no constraint limits the slew on clock paths, so clock-tree slew is not measured here")

    print(f"{judge.failures} failed")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
