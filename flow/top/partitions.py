#!/usr/bin/env python3
# ============================================================================
# partitions.py : two rows of partitions around the spine
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_files import Def, Settings, TclScript, read_lefs, snap_down, snap_up, tcl_point, tcl_word, to_dbu

DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                   "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Frame:
    """Rows, spine and channels of the top, from its die and the partition's
    outline, in microns"""

    def __init__(self, layout, settings, partition):
        units = layout.units
        self.die_width = layout.microns(layout.die[2])
        self.die_height = layout.microns(layout.die[3])
        self.partition_width = layout.microns(partition.width_dbu(units))
        self.partition_height = layout.microns(partition.height_dbu(units))
        self.north_row = settings.items("north_row")
        self.south_row = settings.items("south_row")

        # Heights stack up in whole rows: strip, south row, spine, north row
        row_height = settings.number("row_height")
        self.south_y = snap_up(settings.number("edge_strip_height"), row_height)
        self.spine_low = self.south_y + self.partition_height
        self.north_y = snap_up(self.spine_low + settings.number("spine_height"), row_height)
        self.spine_top = self.north_y
        self.north_top = self.north_y + self.partition_height
        self.spine_centre = (self.spine_low + self.spine_top) / 2

        # The channel nearest the target that keeps every partition on grid.
        # The end zones take what the 2:1 outline leaves.
        grid = settings.number("partition_x_grid")
        channel = min(settings.number("channel_target"), settings.number("channel_limit"))
        count = len(self.north_row)
        self.pitch = snap_down(self.partition_width + channel, grid)
        self.channel_width = self.pitch - self.partition_width
        row_width = count * self.partition_width + (count - 1) * self.channel_width
        self.west_x = snap_down((self.die_width - row_width) / 2, grid)
        self.east_x = self.west_x + row_width

        # Channel spans from west to east
        self.channels = []
        for index in range(count - 1):
            left = self.west_x + self.partition_width + index * self.pitch
            self.channels.append((left, left + self.channel_width))

    def rows(self, settings):
        """Names, height and orientation of the north row, then the south row"""
        return [(self.north_row, self.north_y, settings.text("north_orientation")),
                (self.south_row, self.south_y, settings.text("south_orientation"))]

    def check_placed(self, layout, settings):
        """The partitions of a DEF stand where the frame puts them"""
        for names, y, orientation in self.rows(settings):
            for index, name in enumerate(names):
                component = layout.components.get(name)
                x = self.west_x + index * self.pitch
                if (component is None or not component.placed
                        or (component.x, component.y) != (to_dbu(x, layout.units), to_dbu(y, layout.units))
                        or DEF_ORIENTATION[component.orient] != orientation):
                    sys.exit("%s: partition %s is not where the rows put it" % (sys.argv[0], name))


def main():
    parser = argparse.ArgumentParser(description="Place the partitions in two rows around the spine.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's outline before its partitions")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--out", required=True, help="commands for the stage to source")
    args = parser.parse_args()

    layout = Def(args.def_file)
    settings = Settings(args.settings)
    master = settings.text("partition_master")
    frame = Frame(layout, settings, read_lefs([args.lef])[master])
    end_zone = settings.number("end_zone_width")
    east_zone = frame.die_width - frame.east_x
    if frame.west_x < end_zone or east_zone < end_zone:
        sys.exit("partitions.py: end zones of %s and %s um are under %s um" % (frame.west_x, east_zone, end_zone))
    if frame.north_top + settings.number("edge_strip_height") > frame.die_height:
        sys.exit("partitions.py: the north row and its strip reach past the die")

    script = TclScript("flow/top/partitions.py")
    script.add("set block [ord::get_db_block]", "")
    script.puts("Outline: channels %.3f um, end zones %.3f and %.3f um" % (frame.channel_width, frame.west_x, east_zone))
    script.add("")

    # Both rows face their pin edge to the spine: the north row as drawn,
    # the south row mirrored about its horizontal axis.
    placed = []
    for names, y, orientation in frame.rows(settings):
        x = frame.west_x
        for name in names:
            if name not in layout.components or layout.components[name].master != master:
                sys.exit("partitions.py: no partition %s of %s" % (name, master))
            script.add("place_macro -macro_name %s -location %s -orientation %s -exact" % (
                tcl_word(name), tcl_point(x, y), orientation))
            script.add("[$block findInst %s] setPlacementStatus FIRM" % tcl_word(name))
            placed.append(name)
            x = x + frame.pitch

    strays = [name for name, component in layout.components.items()
              if component.master == master and name not in placed]
    if strays:
        sys.exit("partitions.py: partitions in neither row: %s" % " ".join(strays))

    # The floorplan's row check reads the channel spans.
    script.add("", "set channels {%s}" % " ".join("{%r %r}" % span for span in frame.channels))
    script.write(args.out)


if __name__ == "__main__":
    main()
