#!/usr/bin/env python3
# ============================================================================
# pins.py : top pins on the four die edges
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_files import (Def, Settings, TclScript, on_grid, ports_matching, read_lefs, tcl_list, tcl_point, tcl_word,
                          to_dbu)
from partitions import DEF_ORIENTATION, Frame

PIN_MARGIN = 2.0

# Host output stands this far above and below the spine, beside the unloader
HOST_REACH = 40

# Clock pins sit this many tracks apart
CLOCK_TRACKS = 50


def expand_bits(names):
    """Names of the form base[first:last] as single bits"""
    bits = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            bits.extend("%s[%d]" % (base, bit) for bit in range(first, last + 1))
        else:
            bits.append(name)
    return bits


class EdgePins:
    def __init__(self, frame):
        self.frame = frame
        self.script = TclScript("flow/top/pins.py")
        self.placed = set()

    def place(self, name, edge, position, layer):
        location = {"west": (0, position), "east": (self.frame.die_width, position),
                    "south": (position, 0), "north": (position, self.frame.die_height)}[edge]
        self.script.add("place_pin -pin_name %s -layer %s -location %s -force_to_die_boundary" % (
            tcl_word(name), layer, tcl_point(*location)))
        self.placed.add(name)

    def spread(self, names, edge, low, high, layer, offset, pitch):
        """Pins evenly over a span of one edge, each on a track"""
        if not names:
            return
        step = (high - low) / len(names)
        if step < pitch:
            sys.exit("pins.py: %d pins do not fit between %s and %s um on the %s edge" % (len(names), low, high, edge))
        for index, name in enumerate(names):
            self.place(name, edge, on_grid(low + (index + 0.5) * step, offset, pitch), layer)

    def centre(self, names, edge, centre, layer, offset, pitch, tracks):
        """Pins a fixed number of tracks apart, centred on a point"""
        step = tracks * pitch
        first = on_grid(centre - (len(names) - 1) * step / 2.0, offset, pitch)
        for index, name in enumerate(names):
            self.place(name, edge, first + index * step, layer)


def main():
    parser = argparse.ArgumentParser(description="Place the top's pins.")
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan with its partitions placed")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--out", required=True, help="commands for the stage to source")
    args = parser.parse_args()

    layout = Def(args.def_file)
    settings = Settings(args.settings)
    partition = read_lefs([args.lef])[settings.text("partition_master")]
    frame = Frame(layout, settings, partition)
    frame.check_placed(layout, settings)
    pins = EdgePins(frame)

    # Side pins on M4 tracks, edge pins on M5 tracks
    side_tracks = (settings.text("side_pin_layer"), settings.number("side_pin_offset"), settings.number("side_pin_pitch"))
    edge_layer, edge_offset, edge_pitch = (settings.text("edge_pin_layer"), settings.number("edge_pin_offset"),
                                           settings.number("edge_pin_pitch"))

    # ========================================================================
    # West edge
    # ========================================================================

    pins.spread(ports_matching(layout, settings.items("west_south_ports")), "west",
                PIN_MARGIN, frame.spine_low - PIN_MARGIN, *side_tracks)

    # Clocks sit at the middle of the spine, where the trunks start.
    pins.centre(ports_matching(layout, settings.items("west_clock_ports")), "west", frame.spine_centre,
                *side_tracks, CLOCK_TRACKS)
    pins.spread(ports_matching(layout, settings.items("west_spine_ports")), "west",
                frame.spine_low + PIN_MARGIN, frame.spine_centre - PIN_MARGIN, *side_tracks)

    # Only the top's own chains leave on the west edge.
    first_chain = settings.number("top_chain_first")
    top_chain_pins = []
    for chain in range(first_chain, first_chain + settings.number("top_chain_count")):
        top_chain_pins += ["scan_in[%d]" % chain, "scan_out[%d]" % chain]
    pins.spread(ports_matching(layout, settings.items("west_north_ports")) + top_chain_pins, "west",
                frame.spine_top + PIN_MARGIN, frame.die_height - PIN_MARGIN, *side_tracks)

    # ========================================================================
    # East edge
    # ========================================================================

    pins.spread(ports_matching(layout, settings.items("east_ports")), "east",
                frame.spine_low - HOST_REACH, frame.spine_top + HOST_REACH, *side_tracks)

    # ========================================================================
    # Pass-through, south in and north out over each inner channel
    # ========================================================================

    # Input and output of one bit share a track, so each bit runs straight.
    groups = settings.items("through_groups")
    if len(groups) != len(frame.channels):
        sys.exit("pins.py: %d pass-through groups for %d channels" % (len(groups), len(frame.channels)))
    step = settings.number("through_pin_step")
    for group, (names, (left, right)) in enumerate(zip(groups, frame.channels)):
        bits = expand_bits(tcl_list(names))
        inputs = [bit for bit in bits if bit.startswith("fw_in_")]
        outputs = [bit for bit in bits if bit.startswith("fw_out_")]
        centre = (left + right) / 2
        width = len(inputs) * step * edge_pitch
        if width > right - left:
            sys.exit("pins.py: group %d needs %s um, wider than its channel" % (group, width))
        pins.centre(inputs, "south", centre, edge_layer, edge_offset, edge_pitch, step)
        pins.centre(outputs, "north", centre, edge_layer, edge_offset, edge_pitch, step)

    # ========================================================================
    # Partition chains, straight out from each partition's outer edge
    # ========================================================================

    chains = settings.number("partition_chains")
    north = settings.text("north_orientation")
    for name in frame.north_row + frame.south_row:
        component = layout.components[name]
        core = int(name[len("u_core"):])
        die_edge = "north" if DEF_ORIENTATION[component.orient] == north else "south"
        for chain in range(chains):
            for port in ("scan_in", "scan_out"):
                left, right = pin_span(layout, component, partition, "%s[%d]" % (port, chain))
                x = (layout.microns(left) + layout.microns(right)) / 2
                pins.place("%s[%d]" % (port, chains * core + chain), die_edge,
                           on_grid(x, edge_offset, edge_pitch), edge_layer)

    # ========================================================================
    # Every port placed
    # ========================================================================

    unplaced = [name for name, port in layout.ports.items() if port.signal and name not in pins.placed]
    if unplaced:
        sys.exit("pins.py: ports left without a pin: %s" % " ".join(unplaced))
    pins.script.write(args.out)


def pin_span(layout, component, macro, pin):
    """West and east ends of a placed macro's pin, in database units"""
    boxes = macro.pins[pin].boxes
    low = min(to_dbu(box[0], layout.units) for box in boxes)
    high = max(to_dbu(box[2], layout.units) for box in boxes)
    width = macro.width_dbu(layout.units)
    orientation = DEF_ORIENTATION[component.orient]
    if orientation in ("R0", "MX"):
        return component.x + low, component.x + high
    if orientation in ("R180", "MY"):
        return component.x + width - high, component.x + width - low
    sys.exit("pins.py: %s turned %s" % (component.master, orientation))


if __name__ == "__main__":
    main()
