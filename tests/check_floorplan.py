#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layouts against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CHANNEL_LIMIT_UM = 12.0
REGISTER_MASTERS = ("DFF", "SDF", "ICG")
SPINE_MIN_UM = 36.0
END_ZONE_MIN_UM = 18.0
EDGE_STRIP_MIN_UM = 6.0
ASPECT_RATIO = 2.0
CHAIN_LIMIT = 800
TOP_CHAINS = range(64, 80)
PARTITION_CHAINS = 8
TOP_LAYER = "M7"
PARTITION_TOP_LAYER = "M6"
SUPPLY_LAYERS = {"M8", "M9"}
PARTITION_UTILIZATION_TOLERANCE = 0.01

# The placed partition still takes the clock tree, repair and hold cells, so
# it may lie up to six points below the target, never above the routed bound.
PLACED_UTILIZATION_GROWTH = 0.06

ORIENT_OF = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ============================================================================
# Readers
# ============================================================================

def tcl_settings(path):
    values = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(.+?)\s*(?:;#.*)?$", open(path).read(), re.M):
        values[name] = value.strip("{}")
    return values


def read_lefs(paths):
    """Macro sizes, classes and pin directions"""
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            outputs = {pin for pin, pin_body in re.findall(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S)
                       if "DIRECTION OUTPUT" in pin_body}
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "class": " ".join(filter(None, kind.groups())) if kind else "",
                            "outputs": outputs, "text": body}
    return macros


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())

        self.components = {}
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for name, master, x, y, orient in re.findall(
                r"- (\S+) (\S+)(?:\s+\+ \w+(?: \w+)?)*?\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                section):
            self.components[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.unplaced = len(re.findall(r"\+ UNPLACED", section))

        self.pins = {}
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\w+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\w+)", block)
            self.pins[name] = (layer.group(1) if layer else None,
                               int(place.group(1)) / self.units if place else None,
                               int(place.group(2)) / self.units if place else None,
                               use.group(1) if use else "SIGNAL")

        self.nets = {}
        section = text[text.index("\nNETS"):text.index("END NETS")]
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0].replace("\\", "")
            # Wire points of a routed net look like connections, so only the
            # part ahead of its routing is read for them
            connections = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE)\b", block, 1)[0]
            self.nets[name] = [(inst.replace("\\", ""), pin)
                               for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            if re.search(r"\b(?:ROUTED|NEW) M[89]\b", block):
                self.nets[name].append(("WIRE", "M8/M9"))

        self.rows = [(int(x) / self.units, int(y) / self.units, int(n), int(step) / self.units)
                     for x, y, n, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]


# ============================================================================
# Checks
# ============================================================================

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def report(self, name, ok, detail):
        print("  %s %s: %s" % ("pass" if ok else "fail", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


def box_of(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edge_of(x, y, die, tolerance=0.5):
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def trace_chains(layout, macros, ports, ends=None):
    """Follows each chain from its scan_in port through SI (or the B1 input of
    an asynchronous flop's scan mux) and QN to its scan_out port"""
    loads = defaultdict(list)
    driven = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            loads[net].append((inst, pin))
            master = layout.components.get(inst, ("",))[0]
            if pin in macros.get(master, {}).get("outputs", ()):
                driven[(inst, pin)] = net
    net_of_port = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                net_of_port[pin] = net

    def next_cell(net, depth=0):
        """The scan cell that a net reaches, through repair buffers and inverters"""
        for inst, pin in loads.get(net, []):
            master = layout.components.get(inst, ("",))[0]
            if pin == "SI" and master.startswith("SDFH"):
                return inst
            if pin == "B1" and inst.endswith("_scan_mux"):
                return inst[:-len("_scan_mux")]
        if depth < 16:
            for inst, pin in loads.get(net, []):
                master = layout.components.get(inst, ("",))[0]
                if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                    found = next_cell(driven.get((inst, "Y")), depth + 1)
                    if found:
                        return found
        return None

    def reaches(net, port, depth=0):
        """Whether a net reaches the port, through buffers and inverters"""
        if net is None:
            return False
        if net_of_port.get(port) == net:
            return True
        for inst, pin in loads.get(net, []):
            master = layout.components.get(inst, ("",))[0]
            if depth < 16 and master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                if reaches(driven.get((inst, "Y")), port, depth + 1):
                    return True
        return False

    chains = {}
    for index in ports:
        cells = []
        seen = set()
        cell = next_cell(net_of_port.get("scan_in[%d]" % index))
        while cell is not None and cell not in seen:
            seen.add(cell)
            cells.append(cell)
            cell = next_cell(driven.get((cell, "QN")))
        chains[index] = cells
        if ends is not None:
            ends[index] = bool(cells) and reaches(driven.get((cells[-1], "QN")), "scan_out[%d]" % index)
    return chains


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return sorted(glob.glob(platform + "/asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [platform + "/fakeram7_128x64.lef", platform + "/fakeregfile_128x64.lef"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", default="build/bfd_top/3_place.def")
    parser.add_argument("--partition-def", default="build/bfd_core/3_place.def")
    parser.add_argument("--partition-lef", default="build/bfd_core/views/bfd_core.lef")
    parser.add_argument("--top-settings", default="flow/top/settings.tcl")
    parser.add_argument("--partition-settings", default="flow/settings/bfd_core.floorplan.tcl")
    parser.add_argument("--cell-lefs", nargs="*")
    args = parser.parse_args()

    checks = Checks()
    for path in (args.top_def, args.partition_def, args.partition_lef, args.top_settings, args.partition_settings):
        if not os.path.exists(path):
            checks.report("inputs", False, "%s is missing" % path)
            return finish(checks)
    cell_lefs = args.cell_lefs or kit_lefs()
    macros = read_lefs(cell_lefs + [args.partition_lef])
    top = Def(args.top_def)
    part = Def(args.partition_def)
    settings = tcl_settings(args.top_settings)
    part_settings = tcl_settings(args.partition_settings)

    # ------------------------------------------------------------------------
    # Outline and partition rows
    # ------------------------------------------------------------------------

    die = top.die
    width, height = die[2] - die[0], die[3] - die[1]
    checks.report("outline", abs(width / height - ASPECT_RATIO) < 0.01,
                  "die %.3f x %.3f um, %.3f:1" % (width, height, width / height))

    partitions = {name: comp for name, comp in top.components.items() if comp[0] == "bfd_core"}
    part_size = macros["bfd_core"]["size"]
    lef_ok = abs(part_size[0] - (part.die[2] - part.die[0])) < 0.01 and abs(part_size[1] - (part.die[3] - part.die[1])) < 0.01
    checks.report("partition abstract", lef_ok, "LEF %.3f x %.3f um, partition die %.3f x %.3f um"
                  % (part_size + (part.die[2] - part.die[0], part.die[3] - part.die[1])))

    north = ["u_core%d" % i for i in range(4)]
    south = ["u_core%d" % i for i in range(4, 8)]
    missing = [name for name in north + south if name not in partitions]
    checks.report("partitions placed", not missing and len(partitions) == 8,
                  "%d of 8 partitions placed%s" % (len(partitions), ", missing " + " ".join(missing) if missing else ""))
    if missing:
        return finish(checks)

    boxes = {name: box_of(partitions[name], macros) for name in north + south}
    orients = {name: ORIENT_OF[partitions[name][3]] for name in north + south}
    bad = [name for name in north if orients[name] != "R0"] + [name for name in south if orients[name] != "MX"]
    checks.report("partition orientation", not bad,
                  "north row R0, south row MX" + ("; wrong: " + ", ".join("%s %s" % (n, orients[n]) for n in bad) if bad else ""))

    west_to_east = all(boxes[row[i]][0] < boxes[row[i + 1]][0] for row in (north, south) for i in range(3))
    stacked = all(abs(boxes[north[i]][0] - boxes[south[i]][0]) < 0.01 for i in range(4))
    above = all(boxes[n][1] > boxes[s][3] for n, s in zip(north, south))
    checks.report("partition rows", west_to_east and stacked and above,
                  "u_core0..3 west to east over u_core4..7, columns aligned")

    channels = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            channels.append(boxes[right][0] - boxes[left][2])
    checks.report("channel widths", all(0 < c <= CHANNEL_LIMIT_UM + 1e-6 for c in channels),
                  "%s um, limit %.1f um" % (", ".join("%.3f" % c for c in sorted(set(round(c, 3) for c in channels))),
                                            CHANNEL_LIMIT_UM))

    spine_low = max(boxes[name][3] for name in south)
    spine_high = min(boxes[name][1] for name in north)
    spine = spine_high - spine_low
    checks.report("spine height", spine >= SPINE_MIN_UM - 1e-6 and spine <= SPINE_MIN_UM + 1.0,
                  "%.3f um, planned %.1f um" % (spine, SPINE_MIN_UM))
    west_zone = min(box[0] for box in boxes.values()) - die[0]
    east_zone = die[2] - max(box[2] for box in boxes.values())
    south_strip = min(box[1] for box in boxes.values()) - die[1]
    north_strip = die[3] - max(box[3] for box in boxes.values())
    checks.report("end zones and strips",
                  min(west_zone, east_zone) >= END_ZONE_MIN_UM and min(south_strip, north_strip) >= EDGE_STRIP_MIN_UM,
                  "end zones %.3f and %.3f um, strips %.3f and %.3f um"
                  % (west_zone, east_zone, south_strip, north_strip))

    # ------------------------------------------------------------------------
    # Keep-outs at the top
    # ------------------------------------------------------------------------

    halo_x = float(settings["partition_halo_x"])
    halo_y = float(settings["partition_halo_y"])
    channel_boxes = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            channel_boxes.append((boxes[left][2], boxes[left][1], boxes[right][0], boxes[left][3]))
    intruders = []
    in_channel = []
    for name, comp in top.components.items():
        master = comp[0]
        if master == "bfd_core" or master not in macros:
            continue
        cell = box_of(comp, macros)
        for box in boxes.values():
            if overlaps(cell, (box[0] - halo_x + 0.001, box[1] - halo_y + 0.001,
                               box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)):
                intruders.append(name)
                break
        for box in channel_boxes:
            if overlaps(cell, box):
                in_channel.append(name)
                break
    checks.report("top keep-outs", not intruders,
                  "%d cells within %.2f x %.2f um of a partition%s" % (
                      len(intruders), halo_x, halo_y, " (" + ", ".join(intruders[:5]) + ")" if intruders else ""))
    checks.report("plain channels", not in_channel,
                  "%d cells in the channels%s" % (len(in_channel), " (" + ", ".join(in_channel[:5]) + ")" if in_channel else ""))

    # ------------------------------------------------------------------------
    # Top pins
    # ------------------------------------------------------------------------

    channel_spans = [(boxes[north[i]][2], boxes[north[i + 1]][0]) for i in range(3)]

    def expected_edge(name):
        if re.match(r"(rd_|ahb_|core_clk$|hclk$|core_rst_n$|hresetn$|test_mode$|scan_en$)", name):
            return "west"
        if name.startswith("host_"):
            return "east"
        if name.startswith("fw_in_"):
            return "south"
        if name.startswith("fw_out_"):
            return "north"
        match = re.match(r"scan_(?:in|out)\[(\d+)\]$", name)
        if match:
            index = int(match.group(1))
            if index in TOP_CHAINS:
                return "west"
            return "north" if index // PARTITION_CHAINS < 4 else "south"
        return None

    wrong = []
    counts = defaultdict(int)
    for name, (layer, x, y, use) in top.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        edge = edge_of(x, y, die) if x is not None else "unplaced"
        counts[edge] += 1
        want = expected_edge(name)
        if want is None or edge != want:
            wrong.append("%s on %s" % (name, edge))
            continue
        if name.startswith("fw_") and not any(left <= x <= right for left, right in channel_spans):
            wrong.append("%s at x %.2f outside the channels" % (name, x))
        match = re.match(r"scan_(?:in|out)\[(\d+)\]$", name)
        if match and int(match.group(1)) not in TOP_CHAINS:
            box = boxes["u_core%d" % (int(match.group(1)) // PARTITION_CHAINS)]
            if not box[0] <= x <= box[2]:
                wrong.append("%s at x %.2f off its partition" % (name, x))
        if name in ("core_clk", "hclk") and not spine_low <= y <= spine_high:
            wrong.append("%s at y %.2f off the spine" % (name, y))
    checks.report("top pin sides", not wrong,
                  "west %d, east %d, north %d, south %d%s" % (
                      counts["west"], counts["east"], counts["north"], counts["south"],
                      "; " + "; ".join(wrong[:6]) if wrong else ""))

    # ------------------------------------------------------------------------
    # Stations and units
    # ------------------------------------------------------------------------

    misplaced = []
    for group, (left, right) in enumerate(channel_spans):
        centre = (left + right) / 2
        for name, comp in top.components.items():
            match = re.match(r"u_fw_s(\d)_g%d\." % group, name)
            if not match:
                continue
            stage = int(match.group(1))
            x, y = comp[1], comp[2]
            if stage == 1:
                ok = y < south_strip and abs(x - centre) <= float(settings["station_strip_half"])
            elif stage == 2:
                ok = spine_low < y < spine_high and left - 0.01 <= x <= right
            else:
                ok = y > die[3] - north_strip and abs(x - centre) <= float(settings["station_strip_half"])
            if not ok:
                misplaced.append(name)
    checks.report("pass-through stations", not misplaced,
                  "station 1, 2 and 3 of each group at its channel%s" % (
                      "; misplaced: " + ", ".join(misplaced[:5]) if misplaced else ""))

    middle = (die[0] + die[2]) / 2
    unit_rules = [("u_loader.", lambda x, y: x < west_zone + float(settings["end_zone_reach"]), "west end zone"),
                  ("u_regs.", lambda x, y: x < west_zone + float(settings["end_zone_reach"]), "west end zone"),
                  ("u_unloader.", lambda x, y: x > die[2] - east_zone - float(settings["end_zone_reach"]), "east end zone"),
                  ("u_hub.", lambda x, y: abs(x - middle) <= float(settings["hub_half_width"]) + 1 and spine_low < y < spine_high, "spine middle"),
                  ("u_mbist_seq.", lambda x, y: abs(x - middle) <= float(settings["hub_half_width"]) + 1 and spine_low < y < spine_high, "spine middle")]
    for prefix, rule, place in unit_rules:
        cells = [(name, comp) for name, comp in top.components.items()
                 if name.startswith(prefix) and comp[0].startswith(REGISTER_MASTERS)]
        off = [name for name, comp in cells if not rule(comp[1], comp[2])]
        checks.report("unit %s" % prefix.rstrip("."), cells and not off,
                      "%d registers in the %s%s" % (len(cells), place, ", %d outside (%s)" % (len(off), ", ".join(off[:3])) if off else ""))

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    signal_top = settings["signal_layers"].split("-")[1]
    clock_top = settings["clock_layers"].split("-")[1]
    high_pins = [name for name, pin in top.pins.items()
                 if pin[3] not in ("POWER", "GROUND") and pin[0] and LAYER_ORDER.index(pin[0]) > LAYER_ORDER.index(TOP_LAYER)]
    signal_wires = [name for name, conns in top.nets.items() if ("WIRE", "M8/M9") in conns]
    checks.report("top routing layers",
                  signal_top == TOP_LAYER and clock_top == TOP_LAYER and not high_pins and not signal_wires,
                  "signals %s, clocks %s, %d pins and %d signal nets above %s" % (
                      settings["signal_layers"], settings["clock_layers"], len(high_pins), len(signal_wires), TOP_LAYER))
    lef_text = macros["bfd_core"]["text"]
    part_layers = set(re.findall(r"LAYER (M\d)", lef_text))
    checks.report("partition routing layers",
                  max(LAYER_ORDER.index(layer) for layer in part_layers) <= LAYER_ORDER.index(PARTITION_TOP_LAYER),
                  "abstract uses %s" % ", ".join(sorted(part_layers)))

    # ------------------------------------------------------------------------
    # Partition: utilization, macros, pins and keep-outs
    # ------------------------------------------------------------------------

    core_rows = part.rows
    core_box = (min(r[0] for r in core_rows), min(r[1] for r in core_rows),
                max(r[0] + r[2] * r[3] for r in core_rows), max(r[1] for r in core_rows) + 0.27)
    margin = float(part_settings.get("core_margin", 0))
    core_area = (part.die[2] - part.die[0] - 2 * margin) * (part.die[3] - part.die[1] - 2 * margin)
    used = 0.0
    for name, comp in part.components.items():
        master = macros.get(comp[0])
        if master is None:
            continue
        if "FILL" in comp[0] or "DECAP" in comp[0]:
            continue
        used += master["size"][0] * master["size"][1]
    target = float(part_settings["target_utilization"])
    utilization = used / core_area
    low = target - PLACED_UTILIZATION_GROWTH
    high = target + PARTITION_UTILIZATION_TOLERANCE
    checks.report("partition utilization", low - 1e-9 <= utilization <= high + 1e-9,
                  "%.1f%% placed (cells, taps and macros over the core), %.0f%% to %.0f%% allowed before the tree and repair"
                  % (100 * utilization, 100 * low, 100 * high))

    decision = {n: c for n, c in part.components.items() if c[0].startswith("fakeregfile")}
    channel_macros = {n: c for n, c in part.components.items() if c[0].startswith("fakeram7")}
    bad = ["%s %s" % (n, ORIENT_OF[c[3]]) for n, c in decision.items() if ORIENT_OF[c[3]] != "MY"] + \
          ["%s %s" % (n, ORIENT_OF[c[3]]) for n, c in channel_macros.items() if ORIENT_OF[c[3]] != "R0"]
    west_column = all(abs(c[1] - min(d[1] for d in decision.values())) < 0.01 for c in decision.values())
    checks.report("partition macros", len(decision) == 3 and len(channel_macros) == 6 and not bad and west_column,
                  "%d decision macros in MY on the west edge, %d channel macros in R0%s" % (
                      len(decision), len(channel_macros), "; turned: " + ", ".join(bad) if bad else ""))

    macro_halo_x = float(part_settings["macro_halo_x"])
    macro_halo_y = float(part_settings["macro_halo_y"])
    macro_boxes = [box_of(c, macros) for c in list(decision.values()) + list(channel_macros.values())]
    crowding = []
    for name, comp in part.components.items():
        master = macros.get(comp[0])
        if master is None or not master["class"].startswith("CORE"):
            continue
        cell = box_of(comp, macros)
        for box in macro_boxes:
            if overlaps(cell, (box[0] - macro_halo_x + 0.001, box[1] - macro_halo_y + 0.001,
                               box[2] + macro_halo_x - 0.001, box[3] + macro_halo_y - 0.001)):
                crowding.append(name)
                break
    checks.report("partition keep-outs", not crowding,
                  "%d cells within the %.2f x %.2f um macro halo" % (len(crowding), macro_halo_x, macro_halo_y))

    wrong = []
    for name, (layer, x, y, use) in part.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        edge = edge_of(x, y, part.die)
        want = "north" if name.startswith("scan_in") or name.startswith("scan_out") else "south"
        if edge != want:
            wrong.append("%s on %s" % (name, edge))
    checks.report("partition pin sides", not wrong,
                  "chains on the outer edge, all else on the spine edge%s" % ("; " + "; ".join(wrong[:6]) if wrong else ""))

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    for label, layout, ports in (("top", top, TOP_CHAINS), ("partition", part, range(PARTITION_CHAINS))):
        flops = {name for name, comp in layout.components.items()
                 if comp[0].startswith("SDFH") or comp[0].startswith("DFFASRHQN")}
        ends = {}
        chains = trace_chains(layout, macros, ports, ends)
        lengths = [len(cells) for cells in chains.values()]
        open_chains = [index for index, closed in ends.items() if not closed]
        stitched = set().union(*[set(cells) for cells in chains.values()]) if chains else set()
        left_out = flops - stitched
        checks.report("%s scan chains" % label,
                      len(chains) == len(ports) and all(0 < n <= CHAIN_LIMIT for n in lengths)
                      and not left_out and not open_chains,
                      "%d chains of %d to %d flops, limit %d, %d of %d flops on no chain, %d not ending at their scan_out" % (
                          len(chains), min(lengths), max(lengths), CHAIN_LIMIT, len(left_out), len(flops),
                          len(open_chains)))

    return finish(checks)


def finish(checks):
    total = checks.passed + len(checks.failed)
    if checks.failed:
        print("FAIL floorplan: %d of %d checks fail (%s)" % (len(checks.failed), total, ", ".join(checks.failed)))
        return 1
    print("PASS floorplan: %d of %d checks pass" % (checks.passed, total))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, IndexError, AttributeError, OSError) as error:
        print("FAIL floorplan: cannot check, %s %s" % (type(error).__name__, error))
        sys.exit(1)
