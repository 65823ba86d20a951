#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : placed slack and overflow against signoff/pending
# ============================================================================
"""Fails on negative placed slack or global-route overflow that no row lists."""

import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")


def pending_keys():
    keys = set()
    for line in PENDING.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def core_setup(mode):
    report = Path(f"build/bfd_core/reports/3_place_{mode}.rpt")
    first = report.read_text().splitlines()[0]
    match = re.search(r"setup WNS (-?[\d.]+) ps", first)
    if not match:
        raise ValueError(f"{report}: no setup WNS in '{first}'")
    return float(match.group(1))


def top_setup():
    log = Path("build/bfd_top/logs/3_place.log").read_text()
    values = re.findall(r"^worst slack max (-?[\d.]+)", log, re.MULTILINE)
    if not values:
        raise ValueError("build/bfd_top/logs/3_place.log: no 'worst slack max' line")
    return float(values[-1])


def top_overflow():
    log = Path("build/bfd_top/logs/5_1_groute.log").read_text()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", log, re.MULTILINE)
    if not totals:
        raise ValueError("build/bfd_top/logs/5_1_groute.log: no congestion table")
    return int(totals[-1])


def main():
    keys = pending_keys()
    figures = []

    # Placed setup slack, func at the slow corner
    for mode in ("func", "mbist", "shift"):
        figures.append((f"bfd_core_place_setup_{mode}", core_setup(mode), "ps"))
    figures.append(("bfd_top_place_setup", top_setup(), "ps"))

    # Global-route overflow of the top
    figures.append(("bfd_top_groute_overflow", -top_overflow(), "tracks"))

    failed = 0
    for key, value, unit in figures:
        if value >= 0:
            print(f"pass {key} {abs(value)} {unit}")
        elif key in keys:
            print(f"open {key} {value} {unit} (listed in signoff/pending)")
        else:
            print(f"FAIL {key} {value} {unit}, not listed in signoff/pending")
            failed += 1

    print("FLOW GATE " + ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FLOW GATE FAIL: {error}")
        sys.exit(1)
