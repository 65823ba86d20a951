#!/usr/bin/env python3
# ============================================================================
# route_gate.py : routed level against its checks and signoff/pending
# ============================================================================

import fnmatch
import re
import sys
from pathlib import Path

LEVEL = "bfd_core"
BUILD = Path("build/bfd_core")
REPORTS = BUILD / "reports"
LOGS = BUILD / "logs"
SETTINGS = {"bfd_core": Path("flow/settings/bfd_core.route.tcl"), "bfd_top": Path("flow/top/settings.tcl")}
PENDING = Path("signoff/pending")
MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "FF")


def pending_keys():
    keys = []
    for line in PENDING.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def setting(name):
    text = SETTINGS[LEVEL].read_text()
    match = re.search(rf"^set {name}\s+(\S+)", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no setting {name}")
    return float(match.group(1))


def summary(path):
    line = path.read_text().splitlines()[0]
    match = re.search(r"setup WNS (-?[\d.]+) ps.*hold WNS (-?[\d.]+) ps", line)
    if not match:
        raise ValueError(f"{path}: no slack in '{line}'")
    return float(match.group(1)), float(match.group(2))


# ============================================================================
# Global route: zero overflow and setup nearly met
# ============================================================================

def check_groute():
    log = (LOGS / "5_1_groute.log").read_text()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", log, re.MULTILINE)
    if not totals:
        raise ValueError("5_1_groute.log: no congestion table")
    overflow = int(totals[-1][2])

    # A miss goes on only where signoff/pending lists it under its own key,
    # for a first pass that is taken through routing however dirty.
    keys = pending_keys()
    floor = setting("groute_setup_floor")
    items = [("overflow", overflow == 0, f"{overflow} gcell edges over capacity", f"{LEVEL}_groute_overflow")]
    for line in (REPORTS / "5_1_groute_summary.rpt").read_text().splitlines():
        match = re.match(r"\S+ (\w+): setup WNS (-?[\d.]+) ps", line)
        if match:
            corner, setup = match.group(1), float(match.group(2))
            items.append((f"setup/{corner}", setup >= floor, f"{setup} ps, floor {floor} ps",
                          f"{LEVEL}_groute_setup_{corner}"))
    results = []
    for item, ok, text, key in items:
        if not ok and listed(keys, key):
            results.append((item, None, f"{text} (listed under {key})"))
        else:
            results.append((item, ok, text))
    return results, keys


# ============================================================================
# Final: layout faults, constraint gaps and slack
# ============================================================================

def check_final():
    keys = pending_keys()
    hard = []
    listable = []

    layout = {}
    for line in (REPORTS / "6_final_layout.rpt").read_text().splitlines():
        fields = line.split(None, 2)
        layout[fields[0]] = (int(fields[1]), fields[2] if len(fields) > 2 else "")
    for name in ("wiring_faults", "unrouted_nets", "open_supply_pins", "grid_faults", "illegal_macros"):
        count, names = layout[name]
        hard.append((name, count == 0, f"{count} {names}".strip()))
    for name, key in (("router_violations", f"{LEVEL}:routing"), ("antenna_nets", f"{LEVEL}:antenna")):
        count, _ = layout[name]
        listable.append((name, count == 0, f"{count}", key))

    for mode in MODES:
        for corner in CORNERS:
            base = f"6_final_{mode}" if corner == "SS" else f"6_final_{mode}_{corner}"
            gaps = (REPORTS / f"{base}_constraints.rpt").read_text().strip()
            hard.append((f"constrained/{mode}/{corner}", not gaps, gaps.splitlines()[0] if gaps else "clean"))

            log_name = f"6_final_{mode}_timing.log" if corner == "SS" else f"6_final_{mode}_{corner}_timing.log"
            unmatched = [line for line in (LOGS / log_name).read_text().splitlines()
                         if re.search(r"STA-\d+\].*(not found|does nothing)", line)]
            hard.append((f"sdc/{mode}/{corner}", not unmatched, unmatched[0] if unmatched else "every name matches"))

            setup, hold = summary(REPORTS / f"{base}.rpt")
            for kind, value in (("setup", setup), ("hold", hold)):
                item = f"{kind}/{mode}/{corner}"
                listable.append((item, value >= 0, f"{value} ps", f"{LEVEL}:slack:{item}"))

    for item, ok, text, key in listable:
        check = ":".join(key.split(":")[:2])
        if not ok and (listed(keys, key) or listed(keys, check)):
            hard.append((item, None, f"{text} (listed under {key})"))
        else:
            hard.append((item, ok, text))
    return hard, keys


def main():
    global LEVEL, BUILD, REPORTS, LOGS
    stage = sys.argv[1]
    if len(sys.argv) > 2:
        LEVEL = sys.argv[2]
        BUILD = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("build") / LEVEL
        REPORTS = BUILD / "reports"
        LOGS = BUILD / "logs"
    results, _ = check_groute() if stage == "groute" else check_final()
    failed = 0
    for name, ok, text in results:
        word = "open" if ok is None else ("pass" if ok else "FAIL")
        print(f"{word:5} {name:24} {text}")
        failed += ok is False
    print(f"ROUTE GATE {stage} " + ("PASS" if not failed else f"FAIL ({failed})"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ROUTE GATE FAIL: {error}")
        sys.exit(1)
