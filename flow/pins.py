#!/usr/bin/env python3
# ============================================================================
# pins.py : partition spine-edge signal pins and outer-edge scan pins
# ============================================================================

import argparse
import sys

from layout_files import Def, Settings, TclScript, on_grid, ports_matching, read_lefs, tcl_point, tcl_word
from macros import core_area

TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012

# Outputs read from the decision macros take the west half of the spine
# edge, inputs bound for the channel macros the east half.
WEST_PORTS = ["st_valid", "st_addr*", "st_data*", "sts_*", "mbist_done", "mbist_fail*"]
EAST_PORTS = ["ctl_*", "mbist_start", "rst_n", "core_id*", "test_mode", "scan_en",
              "bc_valid", "bc_kind*", "bc_addr*", "bc_data*"]
CLOCK_PORT = "core_clk"


class PinPlan:
    def __init__(self, layer):
        self.layer = layer
        self.script = TclScript("flow/pins.py")
        self.placed = set()

    def place(self, name, x, y):
        self.script.add("place_pin -pin_name %s -layer %s -location %s -force_to_die_boundary" % (
            tcl_word(name), self.layer, tcl_point(x, y)))
        self.placed.add(name)

    def spread(self, names, left, right, edge_y):
        """Pins evenly over an edge span, each on an M5 track"""
        if not names:
            return
        step = (right - left) / len(names)
        for index, name in enumerate(names):
            self.place(name, on_grid(left + (index + 0.5) * step, TRACK_OFFSET, TRACK_PITCH), edge_y)


def main():
    parser = argparse.ArgumentParser(description="Place the partition's pins.")
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan with its macros placed")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views of every cell and macro")
    parser.add_argument("--out", required=True, help="commands for the stage to source")
    args = parser.parse_args()

    layout = Def(args.def_file)
    settings = Settings(args.settings)
    masters = read_lefs(args.lef)
    units = layout.units
    core_left, core_low, core_right, core_top = core_area(layout, settings)
    die_low = layout.microns(layout.die[1])
    die_top = layout.microns(layout.die[3])
    margin = settings.number("pin_edge_margin")
    plan = PinPlan(settings.text("pin_layer"))

    decision_right = []
    channel_left = []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or not master.block:
            continue
        if not component.placed:
            sys.exit("pins.py: macro %s is not placed" % component.master)
        if component.master.startswith("fakeregfile"):
            decision_right.append(layout.microns(component.box(master, units)[2]))
        else:
            channel_left.append(layout.microns(component.x))

    # ========================================================================
    # Spine edge (south)
    # ========================================================================

    # The decision macros stand in the south-west corner, so the pins start
    # east of their halo. They start one core margin further east than the
    # halo and edge margin ask, where the signed-off partition has them. The
    # clock pin sits at the middle, where the top's trunk arrives.
    spine_left = core_left + max(decision_right) + settings.number("macro_halo_x") + margin
    spine_right = core_right - margin
    spine_mid = (core_left + core_right) / 2
    clock_gap = settings.number("clock_pin_gap")

    plan.spread(ports_matching(layout, WEST_PORTS), spine_left, spine_mid - clock_gap, die_low)
    plan.place(CLOCK_PORT, on_grid(spine_mid, TRACK_OFFSET, TRACK_PITCH), die_low)
    plan.spread(ports_matching(layout, EAST_PORTS), spine_mid + clock_gap, spine_right, die_low)

    # ========================================================================
    # Outer edge (north)
    # ========================================================================

    # Chains leave on the outer edge, between the west column and the pin
    # channel of the westmost channel macro, in pairs of input and output.
    scan_inputs = ports_matching(layout, ["scan_in*"])
    scan_outputs = ports_matching(layout, ["scan_out*"])
    if len(scan_inputs) != len(scan_outputs):
        sys.exit("pins.py: %d scan inputs against %d scan outputs" % (len(scan_inputs), len(scan_outputs)))
    scan_pins = [name for pair in zip(scan_inputs, scan_outputs) for name in pair]
    north_free_right = min(channel_left) - settings.number("pin_channel")
    plan.spread(scan_pins, core_left + margin, north_free_right - margin, die_top)

    # ========================================================================
    # Every port placed
    # ========================================================================

    unplaced = [name for name, port in layout.ports.items() if port.signal and name not in plan.placed]
    if unplaced:
        sys.exit("pins.py: ports left without a pin: %s" % " ".join(unplaced))
    plan.script.write(args.out)


if __name__ == "__main__":
    main()
