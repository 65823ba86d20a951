#!/usr/bin/env python3
# ============================================================================
# hold_cells.py : hold cells of a routed netlist, by kind and place
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

HOLD_NAME   = re.compile(r"^hold\d+$")
INSTANCE    = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
MACROS      = re.compile(r"^fake(ram|regfile)")
REGISTERS   = re.compile(r"^(SDF|DFF|ICG)")
CLOCK_PINS  = {"clk", "rclk", "wclk"}
PARTITIONS  = ("bfd_core",)
KEYWORDS    = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def arguments():
    parser = argparse.ArgumentParser(description="Count the hold cells of a netlist and their area.")
    parser.add_argument("netlist", help="routed Verilog netlist of one level")
    parser.add_argument("--lef", nargs="*", help="LEFs for cell sizes and pin directions (default: the kit's)")
    parser.add_argument("--partition-lef", default="build/bfd_core/views/bfd_core.lef",
                        help="partition abstract, read where the netlist instantiates it")
    parser.add_argument("--label", help="name of the level in the table (default: the module)")
    return parser.parse_args()


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return sorted(glob.glob(platform + "/asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [platform + "/fakeram7_128x64.lef", platform + "/fakeregfile_128x64.lef"]


def read_lefs(paths):
    """Area and output pins of every macro"""
    views = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            outputs = {pin.split("[")[0] for pin, pin_body in re.findall(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S)
                       if re.search(r"DIRECTION (OUTPUT|INOUT)", pin_body)}
            views[name] = (float(size.group(1)) * float(size.group(2)), outputs)
    return views


def read_netlist(path):
    """Module name and its instances: name -> (master, {pin: net})"""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError("%s holds %d modules, not one flat level" % (path, len(modules)))
    body = text.split(";", 1)[1]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS or not pins.lstrip().startswith("."):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                connections[pin] = net.strip()
        instances[name.strip()] = (master, connections)
    if not instances:
        raise ValueError("no instances read from %s" % path)
    return modules[0], instances


def count(instances, views):
    unknown = sorted({master for master, _ in instances.values() if master not in views})
    if unknown:
        raise ValueError("no LEF view of %s" % ", ".join(unknown[:5]))

    # Driver and loads of every net
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        outputs = views[master][1]
        for pin, net in pins.items():
            if not net:
                continue
            if pin.split("[")[0] in outputs:
                drivers[net] = name
            else:
                loads[net].append((name, master))

    hold = {name for name in instances if HOLD_NAME.match(name)}

    # Cells at the end of each hold cell's chain, through further hold cells
    ends = {}

    def chain_ends(name):
        if name in ends:
            return ends[name]
        ends[name] = set()
        found = set()
        for pin, net in instances[name][1].items():
            if pin.split("[")[0] not in views[instances[name][0]][1]:
                continue
            for load, master in loads.get(net, []):
                found |= chain_ends(load) if load in hold else {master}
        ends[name] = found
        return found

    # Chain length from the first hold cell after a logic driver
    lengths = collections.Counter()
    for name in hold:
        master, pins = instances[name]
        source = next(iter(net for pin, net in pins.items() if pin.split("[")[0] not in views[master][1]), None)
        if drivers.get(source) in hold:
            continue
        depth, frontier = 0, [name]
        while frontier:
            depth += 1
            frontier = [load for cell in frontier for pin, net in instances[cell][1].items()
                        if pin.split("[")[0] in views[instances[cell][0]][1]
                        for load, _ in loads.get(net, []) if load in hold]
        lengths[depth] += 1

    # Hold cells anywhere in the logic cone of a macro's data, address or
    # enable pin, back to the registers
    cone = set()
    pending = [net for name, (master, pins) in instances.items() if MACROS.match(master)
               for pin, net in pins.items() if net and pin.split("[")[0] not in views[master][1] and pin not in CLOCK_PINS]
    seen = set()
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver in seen:
            continue
        master, pins = instances[driver]
        if MACROS.match(master) or master in PARTITIONS or REGISTERS.match(master):
            continue
        seen.add(driver)
        if driver in hold:
            cone.add(driver)
        pending.extend(net for pin, net in pins.items() if net and pin.split("[")[0] not in views[master][1])

    rows = collections.OrderedDict()
    for group in ("all", "macro inputs", "partition inputs", "other", "macro input cones"):
        rows[group] = {"buffers": [0, 0.0], "delay cells": [0, 0.0]}
    for name in sorted(hold):
        master = instances[name][0]
        kind = "delay cells" if master.startswith("HB") else "buffers"
        area = views[master][0]
        targets = chain_ends(name)
        if any(MACROS.match(target) for target in targets):
            place = "macro inputs"
        elif any(target in PARTITIONS for target in targets):
            place = "partition inputs"
        else:
            place = "other"
        for group in ("all", place) + (("macro input cones",) if name in cone else ()):
            rows[group][kind][0] += 1
            rows[group][kind][1] += area
    masters = collections.Counter(instances[name][0] for name in hold)
    return rows, masters, lengths


def main():
    args = arguments()
    lefs = args.lef or kit_lefs()
    try:
        module, instances = read_netlist(args.netlist)
        if any(master in PARTITIONS for master, _ in instances.values()):
            lefs = lefs + [args.partition_lef]
        for path in lefs:
            if not os.path.isfile(path):
                raise ValueError("LEF %s is missing" % path)
        rows, masters, lengths = count(instances, read_lefs(lefs))
    except (OSError, ValueError) as error:
        print("FAIL hold_cells: %s" % error)
        return 1

    label = args.label or module
    print("Hold cells of %s (%s)" % (label, args.netlist))
    print("%-18s %8s %11s %8s %11s %8s %11s" % ("place", "buffers", "area (um2)", "delay", "area (um2)",
                                               "cells", "area (um2)"))
    for group, kinds in rows.items():
        buffers, delays = kinds["buffers"], kinds["delay cells"]
        if group != "all" and not buffers[0] + delays[0]:
            continue
        print("%-18s %8d %11.2f %8d %11.2f %8d %11.2f" % (group, buffers[0], buffers[1], delays[0], delays[1],
                                                          buffers[0] + delays[0], buffers[1] + delays[1]))
    print("Cells: " + ", ".join("%d %s" % (number, master) for master, number in sorted(masters.items())))
    print("Chains by length: " + ", ".join("%d of %d" % (lengths[depth], depth) for depth in sorted(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
