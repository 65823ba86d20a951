#!/usr/bin/env python3
# ============================================================================
# join.py : added cells join the regions of the logic they serve
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_files import Def, Settings, TclScript, read_lefs, read_names, tcl_names


class Placement:
    """Instances, nets, groups and region boxes of a placed DEF"""

    def __init__(self, layout, masters, order):
        self.layout = layout
        self.masters = masters
        self.order = order
        self.net_of = {}
        for net in layout.nets.values():
            for inst, pin in net.terms:
                if inst != "PIN":
                    self.net_of[inst, pin] = net
        self.group_of = {name: group for group, members in layout.groups.items() for name in members}
        self.boxes = {group: layout.regions[layout.group_regions[group]] for group in layout.groups}
        self.joined = {group: [] for group in layout.groups}

    def master(self, name):
        return self.masters[self.layout.components[name].master]

    def within(self, group, x, y, reach):
        return any(x1 - reach <= x < x2 + reach and y1 - reach <= y < y2 + reach
                   for x1, y1, x2, y2 in self.boxes[group])

    def join(self, name, group):
        self.group_of[name] = group
        self.joined[group].append(name)

    def neighbours(self, name):
        """Groups of the loads, groups of the drivers, and the number of
        loads, over the instance's signal nets in pin order"""
        loads = []
        drivers = []
        load_count = 0
        for pin_name, pin in self.master(name).pins.items():
            net = self.net_of.get((name, pin_name))
            if net is None or net.use != "SIGNAL":
                continue
            for other, other_pin in net.terms:
                if other == "PIN" or other == name:
                    continue
                other_pin = self.master(other).pins[other_pin]
                load = pin.output and other_pin.input
                load_count += load
                group = self.group_of.get(other)
                if group is None:
                    continue
                if load:
                    loads.append(group)
                elif not pin.output and other_pin.output:
                    drivers.append(group)
        return loads, drivers, load_count


# Cells that repairs add join no group, and the placer keeps them out of
# every region, so they crowd the region edges. Each one that stands within
# reach of the region of a cell it drives, or else of the cell that drives
# it, joins that region, and legalization moves it in. Repeaters far out on
# the wires between regions stay where they are. A buffer tree joins from
# its leaves upward, one level a pass, since a buffer that drives only
# buffers has no region until they join: left out, the scan enable's inner
# buffers were pushed out of the west zone into the edge strips.
def join_pass(placement, reach):
    joined = 0
    for name in placement.order:
        component = placement.layout.components[name]
        if name in placement.group_of or placement.master(name).kind != "CORE":
            continue

        # Fixed cells, the spare clusters among them, stay out of every group.
        if component.status == "FIXED":
            continue
        if not component.placed:
            sys.exit("join.py: %s has no place in the DEF" % name)
        loads, drivers, load_count = placement.neighbours(name)

        # A logic cell whose every load is in one region joins it from three
        # times as far: the placer had pushed it out of that region's own
        # logic. Buffers keep the shorter reach, or the repeaters of a long
        # wire follow each other into the region at its end.
        buffer = re.match(r"(BUF|INV)", component.master)
        if not buffer and len(set(loads)) == 1 and len(loads) == load_count:
            if placement.within(loads[0], component.x, component.y, 3 * reach):
                placement.join(name, loads[0])
                joined += 1
                continue

        for group in loads + drivers:
            if placement.within(group, component.x, component.y, reach):
                placement.join(name, group)
                joined += 1
                break
    return joined


def main():
    parser = argparse.ArgumentParser(description="Join added cells to the regions of the logic they serve.")
    parser.add_argument("--def", dest="def_file", required=True, help="the placement as it stands")
    parser.add_argument("--insts", required=True, help="instance names in the database's order")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views of every cell and the partition")
    parser.add_argument("--out", required=True, help="commands for the stage to source")
    args = parser.parse_args()

    layout = Def(args.def_file)
    order = read_names(args.insts)
    if sorted(order) != sorted(layout.components):
        sys.exit("join.py: the instance list and the DEF hold different instances")
    placement = Placement(layout, read_lefs(args.lef), order)
    reach = int(Settings(args.settings).number("join_distance") * layout.units)

    total = 0
    while True:
        joined = join_pass(placement, reach)
        if not joined:
            break
        total += joined

    script = TclScript("flow/top/join.py")
    script.add("set block [ord::get_db_block]")
    for group, names in placement.joined.items():
        if names:
            script.add("", "set group [$block findGroup %s]" % group,
                       "foreach name %s {" % tcl_names(names),
                       "    $group addInst [$block findInst $name]",
                       "}")
    script.add("")
    script.puts("Region: %d added cells joined a region" % total)
    script.write(args.out)


if __name__ == "__main__":
    main()
