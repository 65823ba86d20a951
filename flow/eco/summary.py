#!/usr/bin/env python3
# ============================================================================
# summary.py : ECO top against the release, timing and changes
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "FF")
SLACK = re.compile(r"setup WNS (-?[\d.]+) ps.*hold WNS (-?[\d.]+) ps")


def fail(message):
    sys.exit(f"summary.py: {message}")


def slack(path, line_start=""):
    """Setup and hold WNS of the first line of a summary that starts so"""
    if not path.is_file():
        fail(f"missing {path}")
    for line in path.read_text().splitlines():
        if line.startswith(line_start):
            match = SLACK.search(line)
            if not match:
                fail(f"{path}: no slack in '{line}'")
            return float(match.group(1)), float(match.group(2))
    fail(f"{path}: no line starting '{line_start}'")


def figures(path):
    if not path.is_file():
        fail(f"missing {path}")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 2 or not fields[1].lstrip("-").isdigit():
            fail(f"{path}: unreadable line '{line}'")
        values[fields[0]] = int(fields[1])
    return values


def fill_cells(def_path):
    count = 0
    pattern = re.compile(r"^\s*- \S+ FILLER\S*_ASAP7_75t_\w+ ")
    with open(def_path) as stream:
        for line in stream:
            if pattern.match(line):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="ECO top against the release")
    parser.add_argument("--release", required=True, help="build folder of the released top")
    parser.add_argument("--eco", required=True, help="build folder of the ECO")
    parser.add_argument("--out", required=True, help="summary report")
    parser.add_argument("--except-out", required=True,
                        help="the removed cells as the except list of the sign-off configuration's [frozen] table")
    args = parser.parse_args()
    release = Path(args.release) / "reports"
    eco = Path(args.eco) / "reports"

    lines = ["Timing of the routed top before and after the ECO, worst slack in ps", ""]
    lines.append(f"{'mode':<7}{'corner':<8}{'setup before':>14}{'setup after':>13}{'hold before':>13}{'hold after':>12}")
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"6_final_{mode}.rpt" if corner == "SS" else f"6_final_{mode}_{corner}.rpt"
            setup_before, hold_before = slack(release / name)
            setup_after, hold_after = slack(eco / name)
            lines.append(f"{mode:<7}{corner:<8}{setup_before:>14.1f}{setup_after:>13.1f}"
                         f"{hold_before:>13.1f}{hold_after:>12.1f}")
            if setup_after < 0 or hold_after < 0:
                misses.append(f"{mode} {corner}")

    lines += ["", "Both corners in one session, as the final stage reads them", ""]
    for corner in CORNERS:
        setup_before, hold_before = slack(release / "6_final_summary.rpt", f"6_final {corner}:")
        setup_after, hold_after = slack(eco / "6_final_summary.rpt", f"6_final {corner}:")
        lines.append(f"{'all':<7}{corner:<8}{setup_before:>14.1f}{setup_after:>13.1f}"
                     f"{hold_before:>13.1f}{hold_after:>12.1f}")

    changes = figures(eco / "eco_changes.rpt")
    layout = {}
    for line in (eco / "6_final_layout.rpt").read_text().splitlines():
        fields = line.split()
        layout[fields[0]] = int(fields[1])
    changes["fill_placed"] = fill_cells(Path(args.eco) / "6_final.def")
    changes["router_violations_filled"] = layout["router_violations"]
    lines += ["", "Changes against the release (start cells only for resized and moved, fill apart)", ""]
    lines += [f"{name:<26}{value:>10}" for name, value in changes.items()]

    # Slack misses are judged by the route gate against signoff/pending
    if misses:
        lines += ["", "Slack misses: " + ", ".join(misses)]
    problems = []
    for name in ("cells_moved", "cells_resized", "router_violations", "antenna_nets", "wiring_faults",
                 "router_violations_filled"):
        if changes[name]:
            problems.append(f"{name} {changes[name]}")
    lines += ["", "ECO " + ("PASS" if not problems else "FAIL: " + ", ".join(problems))]

    # The cells that the patch removed, which the placement item of [frozen]
    # names as changes
    record = Path(args.eco) / "5_4_eco.changes"
    removed = sorted(line.split(" ")[1] for line in record.read_text().splitlines() if line.startswith("removed "))
    if len(removed) != changes["cells_removed"]:
        fail(f"{record} lists {len(removed)} removed cells, eco_changes.rpt {changes['cells_removed']}")
    rows = [", ".join(json.dumps(name) for name in removed[index:index + 6]) for index in range(0, len(removed), 6)]
    Path(args.except_out).write_text("except = [\n" + ",\n".join(f"    {row}" for row in rows) + ",\n]\n")

    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
