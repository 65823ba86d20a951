#!/usr/bin/env python3
# ============================================================================
# macros.py : partition macro columns along the outer edges
# ============================================================================

import argparse
import re
import sys

from layout_files import Def, Settings, TclScript, read_lefs, snap_down, snap_up, tcl_number, tcl_point, tcl_word, to_dbu

# Macro pins lie on M4 tracks only when the macro's origin does, so every
# position is snapped to the track pitch, inward from the core edge.
M4_PITCH = 0.048


def core_area(layout, settings):
    """The core, one core margin inside each die edge, in microns"""
    margin = to_dbu(settings.number("core_margin"), layout.units)
    left, low, right, top = layout.die
    return tuple(layout.microns(value) for value in (left + margin, low + margin, right - margin, top - margin))


def bank_key(name):
    """Bank number, then name, so hard and weak words of one bank sit next
    to each other"""
    bank = re.search(r"(\d+)[^0-9]*$", name).group(1)
    return "%03d %s" % (int(bank), name)


def find_macros(layout, masters):
    """Decision and channel macros, each sorted by bank"""
    decision = []
    channel = []
    for name, component in layout.components.items():
        if component.master not in masters:
            sys.exit("macros.py: no view of %s (%s)" % (component.master, name))
        if not masters[component.master].block:
            continue
        if component.master.startswith("fakeregfile"):
            decision.append(name)
        else:
            channel.append(name)
    return sorted(decision, key=bank_key), sorted(channel, key=bank_key)


def place_macro(name, x, y, orientation):
    return "place_macro -macro_name %s -location %s -orientation %s -exact" % (
        tcl_word(name), tcl_point(x, y), orientation)


def main():
    parser = argparse.ArgumentParser(description="Place the partition's macros along its outer edges.")
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan before its macros")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views of every cell and macro")
    parser.add_argument("--out", required=True, help="commands for the stage to source")
    args = parser.parse_args()

    layout = Def(args.def_file)
    settings = Settings(args.settings)
    masters = read_lefs(args.lef)
    units = layout.units
    core_left, core_low, core_right, core_top = core_area(layout, settings)

    # The rows of a new floorplan span its core exactly
    rows_left = min(row[0] for row in layout.rows)
    rows_low = min(row[1] for row in layout.rows)
    rows_right = max(row[0] + row[2] * row[3] for row in layout.rows)
    if (rows_left, rows_low, rows_right) != tuple(to_dbu(value, units) for value in (core_left, core_low, core_right)):
        sys.exit("macros.py: the rows do not start and end a core margin inside the die")

    decision_macros, channel_macros = find_macros(layout, masters)
    script = TclScript("flow/macros.py")
    script.add("set block [ord::get_db_block]", "")
    script.puts("Macros: %d decision, %d channel" % (len(decision_macros), len(channel_macros)))
    script.add("")

    # ========================================================================
    # Decision macros: west column, mirrored so the pins face east
    # ========================================================================

    y = snap_up(core_low, M4_PITCH)
    decision_x = snap_up(core_left, M4_PITCH)
    for name in decision_macros:
        script.add(place_macro(name, decision_x, y, "MY"))
        y = y + layout.microns(masters[layout.components[name].master].height_dbu(units))
    script.add("")

    # ========================================================================
    # Channel macros: four in the east column, the rest along the north edge
    # ========================================================================

    # The east column stands flush with the north-east corner, so the corner
    # by the spine stays free for port logic. Its pins face west.
    east_column = channel_macros[:4]
    north_row = channel_macros[4:]
    stack_gap = settings.number("macro_stack_gap")
    pin_channel = settings.number("pin_channel")

    master = masters[layout.components[channel_macros[0]].master]
    macro_width = layout.microns(master.width_dbu(units))
    macro_height = layout.microns(master.height_dbu(units))
    east_x = snap_down(core_right - macro_width, M4_PITCH)
    column_height = len(east_column) * macro_height + (len(east_column) - 1) * stack_gap
    y = snap_down(core_top - column_height, M4_PITCH)
    for name in east_column:
        script.add(place_macro(name, east_x, y, "R0"))
        y = y + macro_height + stack_gap

    # North-edge macros keep their pins on the west side, so each has a pin
    # channel to its west, the first one also clear of the east column's
    # pins. The enclosed channels carry wires only.
    x = east_x - pin_channel
    north_y = snap_down(core_top - macro_height, M4_PITCH)
    channel_blocks = []
    for name in north_row:
        x = snap_down(x - macro_width, M4_PITCH)
        script.add(place_macro(name, x, north_y, "R0"))
        channel_blocks.append((x + macro_width, x + macro_width + pin_channel))
        x = x - pin_channel
    script.add("")

    for left, right in channel_blocks:
        script.add("create_blockage -region {%s}" % " ".join(
            tcl_number(value) for value in (left, north_y, right, core_top)))
    script.add("")

    for name in decision_macros + channel_macros:
        script.add("[$block findInst %s] setPlacementStatus FIRM" % tcl_word(name))

    script.write(args.out)


if __name__ == "__main__":
    main()
