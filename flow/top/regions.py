#!/usr/bin/env python3
# ============================================================================
# regions.py : placement regions for stations and units
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_files import Def, Settings, TclScript, read_lefs, read_names, tcl_format, tcl_list, tcl_names, to_dbu
from partitions import Frame


class Netlist:
    """Connections of the DEF's nets, by instance and pin"""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.pin_count = {}
        for name, net in layout.nets.items():
            self.pin_count[name] = 0
            for inst, pin in net.terms:
                if inst != "PIN":
                    self.net_of[inst, pin] = name
                    self.pin_count[name] += 1

    def master(self, name):
        return self.masters[self.layout.components[name].master]

    def input_nets(self, name):
        """Signal nets on the instance's inputs, in pin order"""
        for pin_name, pin in self.master(name).pins.items():
            net = self.net_of.get((name, pin_name))
            if pin.input and net is not None and self.layout.nets[net].use == "SIGNAL":
                yield net

    def output_nets(self, name):
        """Signal nets on the instance's outputs, in pin order"""
        for pin_name, pin in self.master(name).pins.items():
            net = self.net_of.get((name, pin_name))
            if pin.output and net is not None and self.layout.nets[net].use == "SIGNAL":
                yield net

    def drivers(self, net):
        for inst, pin in self.layout.nets[net].terms:
            if inst != "PIN" and self.master(inst).pins[pin].output:
                yield inst

    def loads(self, net):
        for inst, pin in self.layout.nets[net].terms:
            if inst != "PIN" and self.master(inst).pins[pin].input:
                yield inst


class Regions:
    def __init__(self, frame, settings):
        self.frame = frame
        self.halo_y = settings.number("partition_halo_y")
        self.order = []
        self.boxes = {}
        self.patterns = {}

    def add(self, name, boxes, patterns):
        self.order.append(name)
        self.boxes[name] = boxes
        self.patterns[name] = patterns

    def spine_boxes(self, low, high):
        """Spine boxes from low to high, less the channel columns, which stay
        free for the middle stations and for repeaters"""
        y1 = self.frame.spine_low + self.halo_y
        y2 = self.frame.spine_top - self.halo_y
        boxes = []
        start = low
        for left, right in self.frame.channels:
            if right <= start or left >= high:
                continue
            if left > start:
                boxes.append((start, y1, left, y2))
            start = right
        if start < high:
            boxes.append((start, y1, high, y2))
        return boxes


def main():
    parser = argparse.ArgumentParser(description="Make the top's placement regions and fill their groups.")
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan with its scan flops")
    parser.add_argument("--insts", required=True, help="instance names in the database's order")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views of every cell and the partition")
    parser.add_argument("--out", required=True, help="commands for the stage to source")
    args = parser.parse_args()

    layout = Def(args.def_file)
    settings = Settings(args.settings)
    masters = read_lefs(args.lef)
    frame = Frame(layout, settings, masters[settings.text("partition_master")])
    frame.check_placed(layout, settings)
    order = read_names(args.insts)
    if sorted(order) != sorted(layout.components):
        sys.exit("regions.py: the instance list and the DEF hold different instances")
    regions = Regions(frame, settings)

    halo_x = settings.number("partition_halo_x")
    halo_y = settings.number("partition_halo_y")
    south_strip = (0, frame.south_y - halo_y)
    north_strip = (frame.north_top + halo_y, frame.die_height)
    die_middle = frame.die_width / 2

    # ========================================================================
    # Pass-through stations
    # ========================================================================

    # Station 1 at the foot of its channel, station 2 where the channel
    # crosses the spine and station 3 at its head, so the bus runs straight
    # north.
    station = settings.text("station_pattern")
    strip_half = settings.number("station_strip_half")
    spine_half = settings.number("station_spine_half")
    for group, (left, right) in enumerate(frame.channels):
        centre = (left + right) / 2
        strip_left = centre - strip_half
        strip_right = centre + strip_half
        regions.add("fw_s1_g%d" % group, [(strip_left, south_strip[0], strip_right, south_strip[1])],
                    [tcl_format(station, 1, group)])
        band_low = frame.spine_centre - spine_half
        band_high = frame.spine_centre + spine_half
        regions.add("fw_s2_g%d" % group, [(left, band_low, right, band_high)], [tcl_format(station, 2, group)])
        regions.add("fw_s3_g%d" % group, [(strip_left, north_strip[0], strip_right, north_strip[1])],
                    [tcl_format(station, 3, group)])

    # ========================================================================
    # End zones and spine
    # ========================================================================

    west_crossing = (frame.channels[0][0] + frame.channels[0][1]) / 2
    east_crossing = (frame.channels[-1][0] + frame.channels[-1][1]) / 2

    # Spine tiles from west to east, each with its own gap
    reach = settings.number("end_zone_reach")
    gap = settings.number("region_gap")
    hub_half = settings.number("hub_half_width")
    hop_half = settings.number("hop_half_width")
    west_end = frame.west_x + reach
    east_end = frame.east_x - reach
    hub_left = die_middle - hub_half
    hub_right = die_middle + hub_half
    west_hop_left = west_crossing - hop_half
    west_hop_right = west_crossing + hop_half
    east_hop_left = east_crossing - hop_half
    east_hop_right = east_crossing + hop_half
    position_spans = [(west_end + gap, west_hop_left - gap),
                      (west_hop_right + gap, hub_left - gap),
                      (hub_right + gap, east_hop_left - gap),
                      (east_hop_right + gap, east_end - gap)]

    # The end zones run the full die height and reach into the spine.
    regions.add("west_zone", [(0, 0, frame.west_x - halo_x, frame.die_height)]
                + regions.spine_boxes(frame.west_x, west_end), settings.items("west_units"))
    regions.add("east_zone", [(frame.east_x + halo_x, 0, frame.die_width, frame.die_height)]
                + regions.spine_boxes(east_end, frame.east_x), settings.items("east_units"))

    regions.add("hub", regions.spine_boxes(hub_left, hub_right), settings.items("hub_units"))
    regions.add("west_hops", regions.spine_boxes(west_hop_left, west_hop_right), settings.items("west_hop_units"))
    regions.add("east_hops", regions.spine_boxes(east_hop_left, east_hop_right), settings.items("east_hop_units"))

    # Position p serves the partitions above and below it, cores p and p+4.
    position_units = settings.items("position_units")
    extras = tcl_list(settings.text("position_extra"))
    position_extra = dict(zip(extras[0::2], extras[1::2]))
    for position, (low, high) in enumerate(position_spans):
        patterns = [tcl_format(pattern, position, position + 4) for pattern in position_units]
        patterns += tcl_list(position_extra.get(str(position), ""))
        regions.add("position%d" % position, regions.spine_boxes(low, high), patterns)

    # ========================================================================
    # Boxes and members
    # ========================================================================

    units = layout.units
    dbu_boxes = {name: [tuple(to_dbu(value, units) for value in box) for box in boxes]
                 for name, boxes in regions.boxes.items()}
    for first in regions.order:
        for second in regions.order:
            if first == second:
                continue
            for ax1, ay1, ax2, ay2 in dbu_boxes[first]:
                for bx1, by1, bx2, by2 in dbu_boxes[second]:
                    if ax1 < bx2 and bx1 < ax2 and ay1 < by2 and by1 < ay2:
                        sys.exit("regions.py: regions %s and %s overlap" % (first, second))

    members = {}
    group_of = {}
    for region in regions.order:
        patterns = regions.patterns[region]
        matcher = re.compile("|".join(fnmatch.translate(pattern) for pattern in patterns))
        members[region] = [name for name in order if matcher.match(name)]
        if not members[region]:
            sys.exit("regions.py: no instance matches %s" % " ".join(patterns))
        for name in members[region]:
            if name in group_of:
                sys.exit("regions.py: %s matches both %s and %s" % (name, group_of[name], region))
            group_of[name] = region

    # ========================================================================
    # Logic joins the units it serves
    # ========================================================================

    # Only registers keep their unit's name, so the logic in front of each
    # register joins its region: the fan-in cones are walked back from all
    # units at once, one level at a time, and a cell shared by several cones
    # goes to the nearest. Clock, reset and other wide nets lead into no
    # region.
    netlist = Netlist(layout, masters)
    fanout_limit = settings.number("join_fanout_limit")
    joined = {region: [] for region in regions.order}
    frontier = [name for region in regions.order for name in members[region]]
    while frontier:
        following = []
        for name in frontier:
            region = group_of[name]
            for net in netlist.input_nets(name):
                if netlist.pin_count[net] > fanout_limit:
                    continue
                for driver in netlist.drivers(net):
                    master = netlist.master(driver)
                    if driver in group_of or master.block or master.kind != "CORE":
                        continue
                    joined[region].append(driver)
                    group_of[driver] = region
                    following.append(driver)
        frontier = following

    # Logic behind the registers that ends at partition pins or ports is in
    # no register's fan-in, so it joins the region of the unit that drives
    # it. Left out, the placer kept it out of every region: an inverter
    # between a feed register and its partitions' pins stood in the south
    # strip, and its net crossed a partition on M7 to reach it.
    frontier = [name for region in regions.order for name in members[region] + joined[region]]
    while frontier:
        following = []
        for name in frontier:
            region = group_of[name]
            for net in netlist.output_nets(name):
                if netlist.pin_count[net] > fanout_limit:
                    continue
                for load in netlist.loads(net):
                    master = netlist.master(load)
                    if load in group_of or master.block or master.kind != "CORE":
                        continue
                    joined[region].append(load)
                    group_of[load] = region
                    following.append(load)
        frontier = following

    # ========================================================================
    # Commands
    # ========================================================================

    script = TclScript("flow/top/regions.py")
    script.add("set block [ord::get_db_block]")
    for region in regions.order:
        script.add("", "set region [odb::dbRegion_create $block %s]" % region,
                   "$region setRegionType INCLUSIVE")
        for box in dbu_boxes[region]:
            script.add("odb::dbBox_create $region %d %d %d %d" % box)
        script.add("set group [odb::dbGroup_create $region %s]" % region,
                   "foreach name %s {" % tcl_names(members[region]),
                   "    $group addInst [$block findInst $name]",
                   "}")
        script.puts("Region: %-12s %5d cells in %d boxes" % (region, len(members[region]), len(dbu_boxes[region])))

    for region in regions.order:
        if joined[region]:
            script.add("", "set group [$block findGroup %s]" % region,
                       "foreach name %s {" % tcl_names(joined[region]),
                       "    $group addInst [$block findInst $name]",
                       "}")
    script.add("")
    script.puts("Region: %d logic cells joined their units" % sum(len(names) for names in joined.values()))
    script.write(args.out)


if __name__ == "__main__":
    main()
