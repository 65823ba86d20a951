#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare cell map of the integration notes
# ============================================================================

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))

from check_floorplan import kit_lefs, read_lefs  # noqa: E402
from check_spares import CLUSTER_CELLS, CheckError, read_plan  # noqa: E402

LEVELS = ("bfd_core", "bfd_top")
TITLES = {"bfd_core": "Partition", "bfd_top": "Top level"}
SIGNAL_LAYERS = {"bfd_core": "M2 to M6", "bfd_top": "M2 to M7"}


def arguments():
    parser = argparse.ArgumentParser(description="Write the spare cell map of the integration notes.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--plans", default="flow/spares")
    parser.add_argument("--core-run", required=True, help="run name of the partition's layout")
    parser.add_argument("--top-run", required=True, help="run name of the top's layout")
    parser.add_argument("--section", default="14", help="number of the notes' section that includes the map")
    parser.add_argument("--out", default="doc/spare_map.rst")
    return parser.parse_args()


# ============================================================================
# Reports
# ============================================================================

def read_placement(path):
    """Spare instances of the placement report: name -> (master, x, y, orient)"""
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    cells = {}
    header = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["instance", "master", "x_um", "y_um", "orient"]:
                raise CheckError("%s:%d: header is not instance, master, x_um, y_um, orient" % (path, number))
            header = fields
            continue
        try:
            name, master, x, y, orient = fields
            cells[name] = (master, float(x), float(y), orient)
        except ValueError:
            raise CheckError("%s:%d: unparsed line '%s'" % (path, number, line))
    if not cells:
        raise CheckError("%s lists no spare cell" % path)
    return cells


def read_chains(path, level):
    """Chain, position and chain length of every scan cell of the stitch's report"""
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    pattern = r"^(\d+) (\d+) (\S+)$" if level == "bfd_core" else r"^(\d+) \S+ (\d+) (\S+)$"
    places = {}
    lengths = defaultdict(int)
    for number, line in enumerate(open(path).read().splitlines(), 1):
        match = re.match(pattern, line)
        if not match:
            raise CheckError("%s:%d: unparsed line '%s'" % (path, number, line))
        chain, position, name = int(match.group(1)), int(match.group(2)), match.group(3).replace("\\", "")
        places[name] = (chain, position)
        lengths[chain] += 1
    return {name: (chain, position, lengths[chain]) for name, (chain, position) in places.items()}


# ============================================================================
# One level
# ============================================================================

def level_clusters(args, level, views):
    plan = read_plan(os.path.join(args.plans, "%s.tsv" % level))
    placed = read_placement(os.path.join(args.build, level, "reports", "spares.tsv"))
    chains = read_chains(os.path.join(args.build, level, "reports", "scan_chains.txt"), level)
    mix = CLUSTER_CELLS[level]

    clusters = []
    for cluster, (_, _, clock) in plan.items():
        cells = {cell: placed.get("%s_%s" % (cluster, cell)) for cell in mix}
        missing = [cell for cell, entry in cells.items() if entry is None]
        if missing:
            raise CheckError("%s: %s of %s not in the placement report" % (level, ", ".join(missing), cluster))
        wrong = [cell for cell, entry in cells.items() if entry[0] != mix[cell]]
        if wrong:
            raise CheckError("%s: %s of %s of another master" % (level, ", ".join(wrong), cluster))
        boxes = {cell: (x, y, x + views[master]["size"][0], y + views[master]["size"][1])
                 for cell, (master, x, y, _) in cells.items()}
        flops = []
        for cell in ("flop0", "flop1"):
            place = chains.get("%s_%s" % (cluster, cell))
            if place is None:
                raise CheckError("%s: %s_%s is on no chain of the stitch's report" % (level, cluster, cell))
            flops.append(place)
        # Cells by row from south, each row from west
        rows = defaultdict(list)
        for cell, box in boxes.items():
            rows[round(box[1], 3)].append((box[0], cell))
        arrangement = tuple(tuple(cell for _, cell in sorted(row)) for _, row in sorted(rows.items()))
        clusters.append({"name": cluster, "clock": clock, "flops": flops, "arrangement": arrangement,
                         "box": (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
                                 max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))})
    stray = sorted(name for name in placed if not any(name.startswith(entry["name"] + "_") for entry in clusters))
    if stray:
        raise CheckError("%s: %d placed spares outside the plan (%s)" % (level, len(stray), ", ".join(stray[:3])))
    area = sum(views[master]["size"][0] * views[master]["size"][1] for master, _, _, _ in placed.values())
    return clusters, len(placed), area


# ============================================================================
# Text
# ============================================================================

def table(header, rows, limits=()):
    """A simple table. Columns after the first wrap at their limit, onto
    lines whose first column is blank."""
    limits = list(limits) + [None] * (len(header) - len(limits))
    wrapped = []
    for row in [header] + rows:
        cells = [[str(cell)] if index == 0 or not limits[index] else textwrap.wrap(str(cell), limits[index]) or [""]
                 for index, cell in enumerate(row)]
        wrapped.append([[cell[line] if line < len(cell) else "" for cell in cells]
                        for line in range(max(len(cell) for cell in cells))])
    widths = [max(len(line[index]) for row in wrapped for line in row) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def render(row):
        return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in row]
    lines = [rule] + render(wrapped[0]) + [rule]
    for row in wrapped[1:]:
        lines += render(row)
    return "\n".join(lines + [rule])


def paragraph(text):
    return textwrap.fill(text, 76, break_on_hyphens=False, break_long_words=False)


def item(number, text):
    return textwrap.fill("%d. %s" % (number, text), 76, subsequent_indent="   ", break_on_hyphens=False,
                         break_long_words=False)


def heading(text, mark):
    return "%s\n%s" % (text, mark * len(text))


def level_text(level, number, clusters, count, area):
    by_clock = defaultdict(int)
    for entry in clusters:
        by_clock[entry["clock"]] += 1
    clocks = " and ".join("%d on ``%s``" % (by_clock[clock], clock) for clock in sorted(by_clock))
    if len(by_clock) == 1:
        clocks = "all on ``%s``" % list(by_clock)[0]
    arrangements = defaultdict(list)
    for entry in clusters:
        arrangements[entry["arrangement"]].append(entry["name"])

    text = ("``%s`` holds %d clusters, %s, with %d cells and %.1f um2 in all. Each cluster stands in two "
            "neighbouring rows, within the box listed for it below." % (level, len(clusters), clocks, count, area))
    if len(arrangements) == 1:
        text += " In every cluster the cells stand from west to east as follows: %s." % "; ".join(
            "%s row %s" % ("lower" if index == 0 else "upper", ", ".join(row))
            for index, row in enumerate(list(arrangements)[0]))
    if level == "bfd_core":
        text += (" The chains are numbered as in the partition, whose chain j of ``u_core{i}`` leaves the block "
                 "on ``scan_out[8i + j]``.")
    text += " A flop's position is the number of flops ahead of it from the chain's ``scan_in`` pin."
    lines = [heading("%s %s" % (number, TITLES[level]), "-"), "", paragraph(text), ""]

    rows = []
    for entry in sorted(clusters, key=lambda item: [int(part) for part in item["name"].split("_")[1:]]):
        box = entry["box"]
        rows.append(["``%s``" % entry["name"], entry["clock"], "%.3f to %.3f" % (box[0], box[2]),
                     "%.3f to %.3f" % (box[1], box[3])] + ["%d, %d of %d" % flop for flop in entry["flops"]])
    header = ["Cluster", "Clock", "x (um)", "y (um)", "flop0 chain, position", "flop1 chain, position"]
    lines += [table(header, rows), ""]

    if len(arrangements) > 1:
        lines += [paragraph("The cells of the clusters stand from west to east as listed below."), ""]
        rows = [[", ".join("``%s``" % name for name in names)] + [", ".join(row) for row in arrangement]
                for arrangement, names in sorted(arrangements.items(), key=lambda item: item[1])]
        lines += [table(["Clusters", "Lower row", "Upper row"], rows, (None, 30, 30)), ""]
    return lines


def cells_text():
    rows = [
        ["``inv0``, ``inv1``", "INVx2", "A on the TIELO"],
        ["``nand0``, ``nand1``", "NAND2x1", "A and B on the TIELO"],
        ["``nor0``, ``nor1``", "NOR2x1", "A and B on the TIELO"],
        ["``aoi22``", "AOI22xp5", "A1, A2, B1 and B2 on the TIELO"],
        ["``oai22``", "OAI22xp5", "A1, A2, B1 and B2 on the TIELO"],
        ["``xor2``", "XOR2xp5", "A and B on the TIELO"],
        ["``ao22``", "AO22x1", "A1, A2, B1 and B2 on the TIELO"],
        ["``buf``", "BUFx4f", "A on the TIELO"],
        ["``flop0``", "SDFHx1", "D on the TIELO, SE on ``scan_en``, CLK on the cluster's clock, SI from the chain"],
        ["``flop1``, partition", "SDFHx1", "As ``flop0``"],
        ["``flop1``, top", "DFFASRHQNx1", "D from ``flop1_scan_mux``, SETN and RESETN on the TIEHI, CLK on the "
                                          "cluster's clock"],
        ["``flop1_scan_mux``, top", "AO22x1", "A1 on the TIELO, A2 on the inverse of ``scan_en``, B2 on "
                                              "``scan_en``, B1 from the chain"],
        ["``tielo``", "TIELOx1", "None. L drives the net ``spare_<row>_<column>_lo``"],
        ["``tiehi``", "TIEHIx1", "None. H drives the net ``spare_<row>_<column>_hi``"],
    ]
    return table(["Cell", "Master", "Inputs"], rows, (None, None, 44))


def rule_text(number):
    steps = [
        "Take cells from the cluster nearest the logic that changes, and from the next nearest only for a cell "
        "that the first lacks.",
        "Take logic cells before flops. An input that the new function does not use stays on its tie.",
        "Take a flop only for a new state bit, from a cluster on the bit's clock. At the top a bit with an "
        "asynchronous reset takes the DFFASRHQNx1, whose RESETN (or SETN) moves from the TIEHI to the local "
        "reset net and whose functional input is the scan mux's A1. An SDFHx1 takes its functional input on D.",
        "Leave the flop's CLK, scan enable, scan input and QN connections in place, so the chains keep their "
        "order and length, and hang the new loads on QN beside the chain. QN is the only output of both "
        "flops, so the new logic reads the bit inverted.",
        "Keep every tie cell. It holds the inputs that stay unused, and only the pins taken are moved off its "
        "net.",
    ]
    return [heading("%s Metal-only changes" % number, "-"), "",
            paragraph("A metal-only change connects spare cells and changes wires and vias alone. Every cell, "
                      "tap and fill cell and the power grid stay where this release placed them, and so do the "
                      "cells' M1 pins. The router's signal layers are M2 to M6 in the partition and M2 to M7 at "
                      "the top, with the vias from V1 up. A change inside the partition changes all eight "
                      "copies, because the block places one partition layout eight times. The spares are taken "
                      "as follows:"), ""] + [item(index, step) for index, step in enumerate(steps, 1)] + [
            "", paragraph("The spare cells and their tie nets are marked dont_touch in the layout databases, so a "
                          "change script must lift the mark on the pins that it reconnects. The spares that a "
                          "change takes then fail ``make check-spares``, which holds every cluster to its plan, "
                          "and are listed with the change."), ""]


def main():
    args = arguments()
    try:
        views = read_lefs(kit_lefs())
        levels = {level: level_clusters(args, level, views) for level in LEVELS}
    except (CheckError, OSError, KeyError) as error:
        print("spare_map: %s" % error)
        return 1

    section = args.section
    lines = [
        ".. Generated by tests/spares/spare_map.py from the spare plans and the placement and scan chain "
        "reports of %s and %s; not edited by hand." % (args.core_run, args.top_run),
        "",
        paragraph("Both levels hold clusters of spare cells for metal-only changes, fixed before placement and "
                  "named ``spare_<row>_<column>_<cell>`` after their cluster. Every cluster contains the cells "
                  "listed below. Every logic input is held by a tie cell of its own cluster and every logic "
                  "output is left open. The flops take their cluster's clock and the scan enable and lie on "
                  "scan chains of that clock, so in functional use they capture the TIELO and drive only their "
                  "chains. The clusters are those of the layouts of %s and %s." % (args.core_run, args.top_run)),
        "",
        cells_text(),
        "",
    ]
    for index, level in enumerate(LEVELS, 1):
        lines += level_text(level, "%s.%d" % (section, index), *levels[level])
    lines += rule_text("%s.%d" % (section, len(LEVELS) + 1))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    counts = ", ".join("%s %d clusters" % (level, len(levels[level][0])) for level in LEVELS)
    print("spare_map: %s, written to %s" % (counts, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
