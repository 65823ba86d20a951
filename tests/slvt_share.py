#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells per level and in all
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan"))

from netlist import latest_netlist  # noqa: E402

LIMIT_PCT = 28.0
INSTANCE  = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.M)
KIT_CELL  = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, fill and decap carry no logic and are left out of the count
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    vt_counts = collections.Counter()
    blocks = collections.Counter()
    with open(path) as handle:
        text = handle.read()
    for cell, _ in INSTANCE.findall(text):
        match = KIT_CELL.search(cell)
        if match:
            if not PHYSICAL.match(cell):
                vt_counts[match.group(1)] += 1
        elif cell not in ("module", "input", "output", "inout", "wire", "assign"):
            blocks[cell] += 1
    return vt_counts, blocks


def share(vt_counts):
    total = sum(vt_counts.values())
    return 100.0 * vt_counts["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells, each level and in all.")
    parser.add_argument("--core-netlist", help="default: the partition's latest stage")
    parser.add_argument("--top-netlist", help="default: the top's latest stage")
    args = parser.parse_args()

    core_path = args.core_netlist or latest_netlist("build/bfd_core")
    top_path = args.top_netlist or latest_netlist("build/bfd_top")
    for name, path in (("bfd_core", core_path), ("bfd_top", top_path)):
        if path is None or not os.path.exists(path):
            print("FAIL slvt_share: no netlist of %s (%s)" % (name, path))
            return 1

    core_counts, _ = count(core_path)
    top_counts, blocks = count(top_path)
    copies = blocks.get("bfd_core", 0)
    if copies != 8 or sum(core_counts.values()) == 0:
        print("FAIL slvt_share: %s holds %d partitions, %s %d cells" % (
            top_path, copies, core_path, sum(core_counts.values())))
        return 1
    whole = collections.Counter()
    for vt, number in core_counts.items():
        whole[vt] += copies * number
    whole.update(top_counts)

    rows = (("bfd_core", core_path, core_counts), ("bfd_top alone", top_path, top_counts),
            ("all (top + %d x core)" % copies, "", whole))
    print("%-22s %9s %9s %9s %9s %8s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
    worst = 0.0
    for name, path, vt_counts in rows:
        percent = share(vt_counts)
        worst = max(worst, percent)
        print("%-22s %9d %9d %9d %9d %8.2f  %s" % (name, sum(vt_counts.values()), vt_counts["R"],
                                                  vt_counts["L"], vt_counts["SL"], percent, path))
    if worst > LIMIT_PCT:
        print("FAIL slvt_share: %.2f%% SLVT, over %.0f%%" % (worst, LIMIT_PCT))
        return 1
    print("PASS slvt_share: at most %.2f%% SLVT at every level and in all, limit %.0f%%" % (worst, LIMIT_PCT))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL slvt_share: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
