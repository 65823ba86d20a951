#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : synthesized and routed cell counts of both levels
# ============================================================================

import argparse
import re
import sys
from collections import Counter

PARTITION = "bfd_core"
COPIES = 8
MACROS = ("fakeram7_128x64", "fakeregfile_128x64")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# Buffers by the name that the layout tool gives them. Cells that the layout
# inserts count as buffers whatever their master, because setup repair also
# buffers with inverters.
BUFFER_ORIGINS = [
    ("clock tree", re.compile(r"^(clkbuf|port_clock\d)")),
    ("hold", re.compile(r"^hold\d")),
    ("slew, capacitance and length repair", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d")),
    ("setup repair", re.compile(r"^(rebuffer|split)\d")),
    ("port and scan", re.compile(r"^(input_buffer|output_buffer|input\d|output\d|scan_out_buf|port_buf)")),
]


class CountError(Exception):
    pass


def kind(master, name):
    if master == PARTITION:
        return "partition"
    if master in MACROS:
        return "macro"
    if not KIT_CELL.search(master):
        raise CountError("%s is of master %s, neither a kit cell nor a known block" % (name, master))
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("BUF") or master.startswith("HB") or origin(name) != "synthesis":
        return "buffer"
    return "logic"


def origin(name):
    for label, pattern in BUFFER_ORIGINS:
        if pattern.match(name):
            return label
    return "synthesis"


def tally(instances):
    counts = Counter()
    for name, master in instances:
        group = kind(master, name)
        counts[group] += 1
        if group == "buffer":
            counts["buffer " + origin(name)] += 1
        if FLOP.match(master):
            counts["flop"] += 1
    return counts


def netlist_instances(path):
    instances = []
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(2).lstrip("\\"), match.group(1)))
    if modules != 1:
        raise CountError("%s holds %d modules, a flat netlist was expected" % (path, modules))
    if not instances:
        raise CountError("%s holds no instances" % path)
    return instances


def def_instances(path):
    instances = []
    declared = None
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                ended = True
                break
            elif declared is not None and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise CountError("%s: unreadable component line: %s" % (path, line.strip()))
                instances.append((fields[1].replace("\\", ""), fields[2]))
    if declared is None or not ended:
        raise CountError("%s has no complete COMPONENTS section" % path)
    if declared != len(instances):
        raise CountError("%s declares %d components and lists %d" % (path, declared, len(instances)))
    return instances


def registers(instances):
    units = Counter()
    for name, master in instances:
        if FLOP.match(master):
            units[re.split(r"[.\[]", name)[0]] += 1
    return units


def row(label, counts):
    cells = counts["logic"] + counts["buffer"] + counts["tap"]
    origins = ", ".join("%s %d" % (key[len("buffer "):], value)
                        for key, value in sorted(counts.items()) if key.startswith("buffer ") and value)
    return "%-22s %8d %6d %8d %6d %8d %6d %5d   %s" % (
        label, cells, counts["flop"], counts["buffer"], counts["tap"], counts["fill"], counts["macro"],
        counts["partition"], origins)


def arguments():
    parser = argparse.ArgumentParser(description="Cell counts of the synthesized and routed levels.")
    parser.add_argument("--core-netlist", default="build/bfd_core/1_synth.v")
    parser.add_argument("--top-netlist", default="build/bfd_top/1_synth.v")
    parser.add_argument("--core-def", default="build/bfd_core/6_final.def")
    parser.add_argument("--top-def", default="build/bfd_top/6_final.def")
    parser.add_argument("--top-registers", action="store_true",
                        help="also list the synthesized top's registers by unit")
    return parser.parse_args()


def main():
    args = arguments()
    try:
        core_synth = tally(netlist_instances(args.core_netlist))
        top_synth_instances = netlist_instances(args.top_netlist)
        top_synth = tally(top_synth_instances)
        core_routed = tally(def_instances(args.core_def))
        top_routed = tally(def_instances(args.top_def))
    except (CountError, OSError, ValueError, IndexError) as error:
        print("FAIL cell_counts: %s" % error)
        return 1
    if top_routed["partition"] != COPIES or top_synth["partition"] != COPIES:
        print("FAIL cell_counts: the top holds %d and %d partitions, not %d"
              % (top_synth["partition"], top_routed["partition"], COPIES))
        return 1

    # Cells are kit cells without fill, with macros and partition boxes apart
    design_synth = Counter({key: COPIES * value for key, value in core_synth.items()}) + top_synth
    design_routed = Counter({key: COPIES * value for key, value in core_routed.items()}) + top_routed
    design_synth["partition"] = 0
    design_routed["partition"] = 0

    print("%-22s %8s %6s %8s %6s %8s %6s %5s   %s" % (
        "Level", "cells", "flops", "buffers", "taps", "fill", "macros", "boxes", "buffers by origin"))
    print(row("bfd_core synthesized", core_synth))
    print(row("bfd_core routed", core_routed))
    print(row("bfd_top synthesized", top_synth))
    print(row("bfd_top routed", top_routed))
    print(row("design synthesized", design_synth))
    print(row("design routed", design_routed))
    print("inputs: %s, %s, %s, %s" % (args.core_netlist, args.top_netlist, args.core_def, args.top_def))

    if args.top_registers:
        units = registers(top_synth_instances)
        print("top registers: %d" % sum(units.values()))
        for unit, count in units.most_common():
            print("  %-20s %6d" % (unit, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
