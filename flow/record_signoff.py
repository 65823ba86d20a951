#!/usr/bin/env python3
# ============================================================================
# record_signoff.py : sign-off figures of a run into runs/signoff.csv
# ============================================================================

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Replace a design's recorded figures with those of a sign-off run.")
    parser.add_argument("report", help="build/signoff/NAME/report.json")
    parser.add_argument("--record", default="runs/signoff.csv")
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    name = report.get("name")
    figures = report.get("figures") or {}
    if not name or not figures:
        sys.exit(f"record_signoff: {args.report} has no name or no figures")

    with open(args.record, newline="") as stream:
        rows = list(csv.reader(stream))
    if rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_signoff: {args.record} has no header")

    # Only the figures that the record already keeps for the design move
    changed = 0
    for row in rows[1:]:
        if row[0] != name:
            continue
        if row[1] not in figures:
            sys.exit(f"record_signoff: {args.report} gives no {row[1]}")
        value = figures[row[1]]
        text = f"{value:.6g}" if isinstance(value, float) else str(value)
        if text != row[2]:
            print(f"{name} {row[1]}: {row[2]} -> {text}")
            row[2] = text
            changed += 1
    if not any(row[0] == name for row in rows[1:]):
        sys.exit(f"record_signoff: {args.record} keeps no figure of {name}")

    with open(args.record, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    print(f"record_signoff: {changed} figures of {name} changed")


if __name__ == "__main__":
    main()
