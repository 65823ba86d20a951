#!/usr/bin/env python3
# ============================================================================
# congestion.py : spine congestion of the top's global route
# ============================================================================

"""Reads the global routes that the router wrote net by net, counts the
wires through each gcell on each layer, and weighs them against the tracks
that the partitions and the supply straps leave free. Prints the worst gcell
of each layer inside the spine, the busiest cut across the spine and the
router's own overflow table, and draws a map of the whole die."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        if (layer in HORIZONTAL and axis == "Y") or (layer in VERTICAL and axis == "X"):
            tracks.setdefault(layer, []).append((int(start), int(step)))
    return text, units, die, tracks


def partition_boxes(text, master, width, height):
    boxes = []
    pattern = r"- (\S+) %s \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\w+)" % master
    for name, x, y, orient in re.findall(pattern, text):
        x, y = int(x), int(y)
        if orient in ("N", "S", "FN", "FS"):
            boxes.append((name, x, y, x + width, y + height))
        else:
            boxes.append((name, x, y, x + height, y + width))
    return boxes


def strap_shapes(text):
    """Supply wires by layer, as boxes"""
    shapes = defaultdict(list)
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", special):
        width = int(width)
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = width // 2
        if y1 == y2:
            shapes[layer].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            shapes[layer].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    return shapes


def read_segments(path):
    """Planar wire pieces: (layer, x1, y1, x2, y2) at gcell centres"""
    pieces = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 6 or fields[2] != fields[5]:
            continue
        x1, y1, layer, x2, y2 = int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4])
        if (x1, y1) != (x2, y2):
            pieces.append((layer, x1, y1, x2, y2))
    return pieces


def gcell_size(pieces):
    steps = Counter()
    for layer, x1, y1, x2, y2 in pieces[:200000]:
        span = abs(x2 - x1) + abs(y2 - y1)
        steps[span] += 1
    return min(span for span, count in steps.items() if count > 20)


def layer_adjustments(settings):
    match = re.search(r"set layer_adjustments\s+\{([^}]*)\}", open(settings).read())
    fields = match.group(1).split()
    return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}


def router_table(log):
    lines = open(log).read().splitlines()
    for index, line in enumerate(lines):
        if "Final congestion report" in line:
            return [l for l in lines[index + 1:index + 13] if l.strip() and not l.startswith("---")]
    return []


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue at zero through green and yellow to red at 100% and over"""
    ratio = max(0.0, min(ratio, 1.0))
    if ratio < 0.5:
        return (0, int(510 * ratio), int(255 * (1 - 2 * ratio)))
    return (int(510 * (ratio - 0.5)), int(255 * (2 - 2 * ratio)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--settings", default="flow/top/settings.tcl")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    text, units, die, tracks = read_def(args.def_file)
    lef = open(args.partition_lef).read()
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
    partitions = partition_boxes(text, "bfd_core", int(round(width * units)), int(round(height * units)))
    straps = strap_shapes(text)
    adjustments = layer_adjustments(args.settings)
    pieces = read_segments(args.segments)
    if not pieces:
        sys.exit("congestion.py: no global routes in %s" % args.segments)
    size = gcell_size(pieces)
    columns = (die[2] + size - 1) // size
    rows = (die[3] + size - 1) // size

    # Spine rows lie between the two partition rows
    north = min(box[2] for box in partitions if box[2] > die[3] // 2)
    south = max(box[4] for box in partitions if box[4] < die[3] // 2)
    spine_rows = range(south // size + 1, north // size)

    # ------------------------------------------------------------------------
    # Capacity: free tracks in each gcell, less the router's adjustment
    # ------------------------------------------------------------------------

    def blocked(layer, x1, y1, x2, y2):
        if layer != "M7":
            for box in partitions:
                if x1 < box[3] and box[1] < x2 and y1 < box[4] and box[2] < y2:
                    return True
        return False

    capacity = {}
    for layer in sorted(HORIZONTAL | VERTICAL):
        step = min(pitch for start, pitch in tracks[layer])
        grid = [[0.0] * columns for _ in range(rows)]
        for row in range(rows):
            for column in range(columns):
                x1, y1 = column * size, row * size
                x2, y2 = x1 + size, y1 + size
                if blocked(layer, x1 + 1, y1 + 1, x2 - 1, y2 - 1):
                    continue
                low, high = (y1, y2) if layer in HORIZONTAL else (x1, x2)
                grid[row][column] = sum(max(0, (high - start + pitch - 1) // pitch)
                                        - max(0, (low - start + pitch - 1) // pitch)
                                        for start, pitch in tracks[layer])
        for box in straps.get(layer, []):
            for row in range(max(0, box[1] // size), min(rows, box[3] // size + 1)):
                for column in range(max(0, box[0] // size), min(columns, box[2] // size + 1)):
                    if layer in HORIZONTAL:
                        overlap = min(box[3], (row + 1) * size) - max(box[1], row * size)
                    else:
                        overlap = min(box[2], (column + 1) * size) - max(box[0], column * size)
                    grid[row][column] = max(0.0, grid[row][column] - max(0, overlap) / step)
        keep = 1.0 - adjustments.get(layer, 0.0)
        capacity[layer] = [[value * keep for value in line] for line in grid]

    # ------------------------------------------------------------------------
    # Usage: wires through each gcell
    # ------------------------------------------------------------------------

    usage = {layer: [[0] * columns for _ in range(rows)] for layer in HORIZONTAL | VERTICAL}
    for layer, x1, y1, x2, y2 in pieces:
        if layer not in usage:
            continue
        c1, c2 = sorted((x1 // size, x2 // size))
        r1, r2 = sorted((y1 // size, y2 // size))
        grid = usage[layer]
        for row in range(r1, r2 + 1):
            for column in range(c1, c2 + 1):
                grid[row][column] += 1

    # ------------------------------------------------------------------------
    # Spine figures
    # ------------------------------------------------------------------------

    def microns(value):
        return value / units

    print("Spine congestion of the global route (gcells of %.3f um, spine %.2f to %.2f um)"
          % (microns(size), microns(south), microns(north)))
    print()
    print("%-6s %-10s %12s %14s %14s" % ("Layer", "Direction", "Worst gcell", "Worst at x, y", "Mean usage"))
    for layer in sorted(usage):
        worst, place, total, room = 0.0, (0, 0), 0, 0.0
        for row in spine_rows:
            for column in range(columns):
                cap = capacity[layer][row][column]
                use = usage[layer][row][column]
                total += use
                room += cap
                if cap >= 1 and use / cap > worst:
                    worst, place = use / cap, (column, row)
        direction = "horizontal" if layer in HORIZONTAL else "vertical"
        print("%-6s %-10s %11.0f%% %7.1f, %5.1f %13.0f%%" % (
            layer, direction, 100 * worst, microns((place[0] + 0.5) * size), microns((place[1] + 0.5) * size),
            100 * total / room if room else 0))

    # Busiest cut: horizontal wires crossing one gcell column of the spine
    busiest, busiest_column, busiest_room = 0, 0, 0.0
    for column in range(columns):
        demand = sum(usage[layer][row][column] for layer in HORIZONTAL for row in spine_rows)
        room = sum(capacity[layer][row][column] for layer in HORIZONTAL for row in spine_rows)
        if demand > busiest:
            busiest, busiest_column, busiest_room = demand, column, room
    print()
    print("Busiest cut across the spine: %d horizontal wires at x = %.1f um, against %.0f free tracks (%.0f%%)"
          % (busiest, microns((busiest_column + 0.5) * size), busiest_room, 100 * busiest / max(busiest_room, 1)))

    print()
    print("Router's final congestion report (whole die):")
    for line in router_table(args.log):
        print("  " + line)

    # ------------------------------------------------------------------------
    # Map: the fuller layer direction of each gcell
    # ------------------------------------------------------------------------

    pixels = bytearray()
    for row in reversed(range(rows)):
        for column in range(columns):
            ratios = []
            for group in (HORIZONTAL, VERTICAL):
                use = sum(usage[layer][row][column] for layer in group)
                cap = sum(capacity[layer][row][column] for layer in group)
                if cap >= 1:
                    ratios.append(use / cap)
            inside = blocked("M2", column * size + 1, row * size + 1, (column + 1) * size - 1, (row + 1) * size - 1)
            if inside and len(ratios) < 2:
                red, green, blue = colour(ratios[0] if ratios else 0)
                pixels += bytes((red // 3 + 60, green // 3 + 60, blue // 3 + 60))
            else:
                pixels += bytes(colour(max(ratios) if ratios else 0))
    write_png(args.picture, pixels, columns, rows)


if __name__ == "__main__":
    main()
