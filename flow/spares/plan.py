#!/usr/bin/env python3
# ============================================================================
# plan.py : spare cluster plans of the partition and the top
# ============================================================================

import argparse
import math
import os

HEADER = "cluster\tx_um\ty_um\tclock"

# ============================================================================
# Partition
# ============================================================================

# Standard-cell rows of the partition floorplan, {x1 y1 x2 y2} in um: the
# area between the macro columns below the north macros' halo, the pocket
# west of the north macros, and the strip south of the east column.
CORE_ROWS = [(10.962, 0.54, 90.072, 81.27), (10.962, 81.27, 44.604, 104.22), (90.072, 0.54, 108.864, 13.77)]

# Four columns at the quarter points of the rows between the macro columns
# (19.8 um apart) and four rows 22.5 um apart, the top one just below the
# north macros' halo so that it also serves the north-west pocket.
CORE_COLUMNS = [10.962 + (90.072 - 10.962) * (index + 0.5) / 4 for index in range(4)]
CORE_ROWS_Y = [11.8 + 22.5 * index for index in range(4)]

# Clusters kept from the ordered grid. The two-pass hold repair saved 23.9
# um2 of cells on core-route-6's placement (4,221.5 to 4,197.6 um2), which
# pays for 13 clusters of 1.84 um2.
CORE_CLUSTERS = 13


def area_points(rects, step=1.0):
    points = []
    for x1, y1, x2, y2 in rects:
        columns = int((x2 - x1) / step) + 1
        rows = int((y2 - y1) / step) + 1
        for i in range(columns):
            for j in range(rows):
                points.append((x1 + (x2 - x1) * i / (columns - 1), y1 + (y2 - y1) * j / (rows - 1)))
    return points


def mean_distance(points, centres):
    return sum(min(math.hypot(px - x, py - y) for x, y in centres) for px, py in points) / len(points)


def core_plan():
    """Grid points in an order whose every prefix spreads evenly: each next
    point is the one that most lowers the mean distance from the rows to the
    nearest cluster."""
    grid = {(row, column): (x, y) for row, y in enumerate(CORE_ROWS_Y) for column, x in enumerate(CORE_COLUMNS)}
    points = area_points(CORE_ROWS)
    order = []
    left = sorted(grid)
    while left:
        best = min(left, key=lambda key: mean_distance(points, [grid[k] for k in order + [key]]))
        order.append(best)
        left.remove(best)
    lines = [("spare_%d_%d" % key, grid[key][0], grid[key][1], "core_clk") for key in order[:CORE_CLUSTERS]]
    spread = {count: mean_distance(points, [grid[key] for key in order[:count]]) for count in sorted({10, CORE_CLUSTERS, 16})}
    return lines, spread


# ============================================================================
# Top
# ============================================================================

# Rows of the top plan from south: 0 south edge strip, 1 and 2 the end zones
# south of the spine, 3 the spine, 4 and 5 the end zones north of it, 6 north
# edge strip. Columns count from west within a row.
SPINE_Y = 129.06

# Every 40 um from the west end zone, but the two beside the hub's west edge
# stand 10 um further from it, clear of the spine's busiest cut and its
# tightest gcells: at 198 and 238 um the global route overflowed there on
# four gcell edges.
SPINE_X = [38.0 + 40.0 * index for index in range(12)]
SPINE_X[4] = 188.0
SPINE_X[5] = 248.0
STATION_CENTRES = [139.758, 258.030, 376.302]
STATION_OFFSET = 11.5

TOP_CLUSTERS = (
    # Spine, clear of the channel columns
    [((3, index), x, SPINE_Y, "core_clk") for index, x in enumerate(SPINE_X)]
    # West end zone: loader on core_clk to the south, register block on hclk
    # to the north, where the hclk registers stand (y 146 to 228 um)
    + [((1, 0), 12.0, 30.0, "core_clk"), ((2, 0), 12.0, 80.0, "core_clk"),
       ((4, 0), 12.0, 165.0, "hclk"), ((5, 0), 12.0, 205.0, "hclk")]
    # East end zone beside the unloader (y 80 to 160 um)
    + [((2, 1), 503.0, 95.0, "core_clk"), ((4, 1), 503.0, 155.0, "core_clk")]
    # Edge strips, east of each station's box
    + [((0, index), centre + STATION_OFFSET, 2.97, "core_clk") for index, centre in enumerate(STATION_CENTRES)]
    + [((6, index), centre + STATION_OFFSET, 255.15, "core_clk") for index, centre in enumerate(STATION_CENTRES)]
)


def top_plan():
    return [("spare_%d_%d" % key, x, y, clock) for key, x, y, clock in TOP_CLUSTERS]


# ============================================================================
# Files
# ============================================================================

def write(path, comments, lines):
    with open(path, "w") as out:
        for comment in comments:
            out.write("# %s\n" % comment)
        out.write(HEADER + "\n")
        for name, x, y, clock in lines:
            out.write("%s\t%.3f\t%.3f\t%s\n" % (name, x, y, clock))


def main():
    parser = argparse.ArgumentParser(description="Write the spare cluster plans.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()

    lines, spread = core_plan()
    write(os.path.join(args.out, "bfd_core.tsv"), [
        "Written by flow/spares/plan.py. A 4 x 4 grid over the partition's rows between the macro",
        "columns, 19.8 um by 22.5 um. Each line is the grid point that most lowers the mean",
        "distance from the rows to the nearest cluster, so every cut of the grid spreads",
        "evenly. The first %d points are kept, which the hold repair's saving pays for." % CORE_CLUSTERS,
        "Mean distance: " + ", ".join(
            "%d clusters %.1f um" % (count, value) for count, value in spread.items()) + ".",
    ], lines)
    write(os.path.join(args.out, "bfd_top.tsv"), [
        "Written by flow/spares/plan.py. Spine about every 40 um, the west end zone beside the loader",
        "(core_clk) and the register block (hclk), the east end zone beside the unloader, and each",
        "station in the edge strips. Rows 0 to 6 from the south strip to the north strip.",
    ], top_plan())


if __name__ == "__main__":
    main()
