#!/usr/bin/env python3
"""Writes the recorded figures of sign-off reports into runs/signoff.csv."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="configuration whose rows are written")
    parser.add_argument("--report", action="append", required=True, help="report.json of a run of that configuration")
    parser.add_argument("--csv", default="runs/signoff.csv")
    args = parser.parse_args()

    # Each recorded figure must come from exactly one report, and the set must be
    # the one that a whole run records.
    figures = {}
    for path in args.report:
        report = json.load(open(path))
        if report.get("name") != args.name:
            print(f"FAIL  {path} is a run of {report.get('name')}, not {args.name}")
            return 1
        for check in report["checks"].values():
            for figure, entry in (check.get("figures") or {}).items():
                if entry.get("recorded"):
                    if figure in figures:
                        print(f"FAIL  {figure} comes from more than one report")
                        return 1
                    figures[figure] = entry["value"]
    wanted = {"bench_cycles", "bench_rx_words_per_cycle", "bench_seg_per_cycle", "cell_area_um2", "core_area_um2",
              "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
              "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"}
    missing = sorted(wanted - set(figures))
    if missing:
        print("FAIL  no report gives " + ", ".join(missing))
        return 1

    with open(args.csv) as handle:
        rows = [row for row in csv.reader(handle)]
    header, body = rows[0], [row for row in rows[1:] if row and row[0] != args.name]
    body += [[args.name, figure, f"{value:g}"] for figure, value in figures.items()]
    body.sort(key=lambda row: (row[0], row[1]))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(body)
    print(f"PASS  {len(figures)} figures of {args.name} written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
