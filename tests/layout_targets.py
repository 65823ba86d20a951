#!/usr/bin/env python3
# ============================================================================
# layout_targets.py : utilization, chains and channels of routed layouts
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import (CHANNEL_LIMIT_UM, CHAIN_LIMIT, PARTITION_CHAINS,  # noqa: E402
                             PARTITION_UTILIZATION_TOLERANCE, TOP_CHAINS, Def, kit_lefs,
                             overlaps, read_lefs, tcl_settings, trace_chains)

NORTH_ROW = ["u_core%d" % index for index in range(4)]
SOUTH_ROW = ["u_core%d" % index for index in range(4, 8)]
PHYSICAL_ONLY = ("FILL", "DECAP")


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Routed layouts against the utilization, chain and channel targets.")
    parser.add_argument("check", choices=("utilization", "chains", "channels"))
    parser.add_argument("--partition-def", default="build/bfd_core/6_final.def")
    parser.add_argument("--top-def", default="build/bfd_top/6_final.def")
    parser.add_argument("--partition-settings", default="flow/settings/bfd_core.floorplan.tcl")
    parser.add_argument("--partition-lef", help="partition abstract (default: the kit's LEFs only)")
    return parser.parse_args()


def load(path, label):
    if not path or not os.path.isfile(path):
        raise CheckError("%s DEF %s is missing" % (label, path))
    try:
        return Def(path)
    except (ValueError, AttributeError) as error:
        raise CheckError("%s DEF %s is unreadable (%s)" % (label, path, error))


# ============================================================================
# Partition utilization
# ============================================================================

def utilization(args, macros):
    layout = load(args.partition_def, "partition")
    if not os.path.isfile(args.partition_settings):
        raise CheckError("settings %s are missing" % args.partition_settings)
    settings = tcl_settings(args.partition_settings)
    margin = float(settings["core_margin"])
    target = float(settings["target_utilization"])
    core = (layout.die[0] + margin, layout.die[1] + margin, layout.die[2] - margin, layout.die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Every row must lie in the core that the area is taken from
    row_height = 0.27
    outside = [row for row in layout.rows
               if row[0] < core[0] - 1e-3 or row[1] < core[1] - 1e-3
               or row[0] + row[2] * row[3] > core[2] + 1e-3 or row[1] + row_height > core[3] + 1e-3]
    if not layout.rows or outside:
        raise CheckError("%d rows, %d outside the core %.3f %.3f %.3f %.3f" % ((len(layout.rows), len(outside)) + core))

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    unknown = set()
    for master, _, _, _ in layout.components.values():
        view = macros.get(master)
        if view is None:
            unknown.add(master)
            continue
        area = view["size"][0] * view["size"][1]
        if master.startswith(PHYSICAL_ONLY):
            areas["fill"] += area
        elif master.startswith("TAPCELL"):
            areas["taps"] += area
        elif view["class"].startswith("BLOCK"):
            areas["macros"] += area
        else:
            areas["cells"] += area
    if unknown:
        raise CheckError("no LEF size for %s" % ", ".join(sorted(unknown)[:5]))
    used = areas["cells"] + areas["taps"] + areas["macros"]
    share = used / core_area
    detail = ("%.1f%% of the %.2f x %.2f um core (cells %.0f, taps %.0f, macros %.0f um2; %.0f um2 of fill left out), "
              "%.0f%% to %.0f%% allowed, %s" % (
                  100 * share, core[2] - core[0], core[3] - core[1], areas["cells"], areas["taps"], areas["macros"],
                  areas["fill"], 100 * (target - PARTITION_UTILIZATION_TOLERANCE),
                  100 * (target + PARTITION_UTILIZATION_TOLERANCE), args.partition_def))
    return abs(share - target) <= PARTITION_UTILIZATION_TOLERANCE + 1e-9, detail


# ============================================================================
# Scan chains of both levels
# ============================================================================

def chains(args, macros):
    lines = []
    ok = True
    for label, path, ports in (("partition", args.partition_def, range(PARTITION_CHAINS)),
                               ("top", args.top_def, TOP_CHAINS)):
        layout = load(path, label)
        flops = {name for name, component in layout.components.items()
                 if component[0].startswith(("SDFH", "DFFASRHQN"))}
        ends = {}
        traced = trace_chains(layout, macros, ports, ends)
        lengths = {index: len(cells) for index, cells in traced.items()}
        stitched = set()
        twice = 0
        for cells in traced.values():
            twice += len(stitched & set(cells))
            stitched.update(cells)
        left_out = flops - stitched
        broken = [index for index, length in lengths.items() if length == 0 or not ends[index]]
        long = [index for index, length in lengths.items() if length > CHAIN_LIMIT]
        level_ok = len(traced) == len(ports) and not broken and not long and not left_out and not twice
        ok = ok and level_ok
        lines.append("%s %d chains of %d to %d flops, %d of %d flops on no chain, %d on two%s%s" % (
            label, len(traced), min(lengths.values()), max(lengths.values()), len(left_out), len(flops), twice,
            "; empty or not reaching scan_out: %s" % " ".join("scan_in[%d]" % index for index in broken) if broken else "",
            "; over %d: %s" % (CHAIN_LIMIT, " ".join("scan_in[%d]" % index for index in long)) if long else ""))
    return ok, "; ".join(lines) + ", limit %d" % CHAIN_LIMIT


# ============================================================================
# Channels between the partitions of the top
# ============================================================================

def channels(args, macros):
    part = load(args.partition_def, "partition")
    top = load(args.top_def, "top")
    width = part.die[2] - part.die[0]
    height = part.die[3] - part.die[1]

    boxes = {}
    for name in NORTH_ROW + SOUTH_ROW:
        component = top.components.get(name)
        if component is None or component[0] != "bfd_core":
            raise CheckError("%s is not placed in %s" % (name, args.top_def))
        rotated = component[3] in ("W", "E", "FW", "FE")
        x, y = component[1], component[2]
        boxes[name] = (x, y, x + (height if rotated else width), y + (width if rotated else height))

    gaps = []
    for row in (NORTH_ROW, SOUTH_ROW):
        ordered = sorted(row, key=lambda name: boxes[name][0])
        for left, right in zip(ordered, ordered[1:]):
            gaps.append((left, right, boxes[right][0] - boxes[left][2],
                         (boxes[left][2], max(boxes[left][1], boxes[right][1]),
                          boxes[right][0], min(boxes[left][3], boxes[right][3]))))

    # A channel holds wires only, so any cell in it is counted
    crowded = {}
    for name, component in top.components.items():
        if component[0] == "bfd_core" or component[0] not in macros:
            continue
        view = macros[component[0]]
        cell = (component[1], component[2], component[1] + view["size"][0], component[2] + view["size"][1])
        for left, right, _, box in gaps:
            if box[2] > box[0] and overlaps(cell, box):
                crowded.setdefault("%s-%s" % (left, right), []).append(name)
    widths = [gap[2] for gap in gaps]
    ok = len(gaps) == 6 and all(0 < value <= CHANNEL_LIMIT_UM + 1e-6 for value in widths) and not crowded
    detail = "%d channels of %.3f to %.3f um, limit %.1f um (%s), %d cells in them%s, %s" % (
        len(gaps), min(widths), max(widths), CHANNEL_LIMIT_UM,
        ", ".join("%s-%s %.3f" % (left[6:], right[6:], value) for left, right, value, _ in gaps),
        sum(len(names) for names in crowded.values()),
        " (%s)" % "; ".join("%s: %s" % (key, ", ".join(names[:3])) for key, names in crowded.items()) if crowded else "",
        args.top_def)
    return ok, detail


# ============================================================================
# Main
# ============================================================================

def main():
    args = arguments()
    try:
        lefs = kit_lefs() + ([args.partition_lef] if args.partition_lef else [])
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing:
            raise CheckError("LEF %s is missing" % missing[0])
        macros = read_lefs(lefs)
        ok, detail = {"utilization": utilization, "chains": chains, "channels": channels}[args.check](args, macros)
    except (CheckError, KeyError, OSError) as error:
        print("FAIL %s: cannot check, %s" % (args.check, error))
        return 1
    print("%s %s: %s" % ("PASS" if ok else "FAIL", args.check, detail))
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL %s: crashed, %s %s" % (sys.argv[1] if len(sys.argv) > 1 else "layout", type(error).__name__, error))
        sys.exit(1)
