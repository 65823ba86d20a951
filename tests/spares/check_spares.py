#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare clusters of a routed layout against their plan
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from check_floorplan import PARTITION_CHAINS, TOP_CHAINS, Def, kit_lefs, read_lefs, trace_chains  # noqa: E402

LOGIC_CELLS = {
    "inv0": "INVx2_ASAP7_75t_R", "inv1": "INVx2_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R", "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R", "nor1": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22xp5_ASAP7_75t_R", "oai22": "OAI22xp5_ASAP7_75t_R",
    "xor2": "XOR2xp5_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R",
    "buf": "BUFx4f_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R",
}
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
RESET_FLOP = "DFFASRHQNx1_ASAP7_75t_R"
SCAN_MUX = "AO22x1_ASAP7_75t_R"
CLUSTER_CELLS = {
    "bfd_core": dict(LOGIC_CELLS, flop0=SCAN_FLOP, flop1=SCAN_FLOP),
    "bfd_top": dict(LOGIC_CELLS, flop0=SCAN_FLOP, flop1=RESET_FLOP, flop1_scan_mux=SCAN_MUX),
}
CHAIN_PORTS = {"bfd_core": range(PARTITION_CHAINS), "bfd_top": TOP_CHAINS}
CLOCK_PORTS = ("core_clk", "hclk")
SCAN_ENABLE = "scan_en"
TIE_PINS = {"tielo": "L", "tiehi": "H"}

# Pins that the flops' own checks cover, and inputs that must take one tie
CHAIN_PINS = {SCAN_FLOP: ("CLK", "SE", "SI"), RESET_FLOP: ("CLK", "D")}
MUX_PINS = ("A2", "B2", "B1")
TIED = {(SCAN_FLOP, "D"): "tielo", (RESET_FLOP, "SETN"): "tiehi", (RESET_FLOP, "RESETN"): "tiehi",
        ("mux", "A1"): "tielo"}

REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_(\w+)$")


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Spare clusters of a routed DEF: present, fixed, tied, unloaded, "
                                                 "flops clocked and on a chain of their clock.")
    parser.add_argument("--level", choices=sorted(CLUSTER_CELLS), required=True)
    parser.add_argument("--def", dest="layout", help="routed DEF (default build/<level>/6_final.def)")
    parser.add_argument("--plan", help="cluster plan (default flow/spares/<level>.tsv)")
    parser.add_argument("--clusters", type=int, help="the plan's first N clusters only, as a trial build takes them")
    parser.add_argument("--partition-lef", default="build/bfd_core/views/bfd_core.lef",
                        help="partition abstract, read at the top")
    parser.add_argument("--cell-lefs", nargs="*", help="cell and macro LEFs (default: the kit's)")
    return parser.parse_args()


# ============================================================================
# Plan
# ============================================================================

def read_plan(path):
    """Clusters of a plan file: name -> (x_um, y_um, clock)"""
    if not os.path.isfile(path):
        raise CheckError("plan %s is missing" % path)
    clusters = {}
    header = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["cluster", "x_um", "y_um", "clock"]:
                raise CheckError("%s:%d: header is not cluster, x_um, y_um, clock" % (path, number))
            header = fields
            continue
        try:
            name, x, y, clock = fields
            x, y = float(x), float(y)
        except ValueError:
            raise CheckError("%s:%d: unparsed line '%s'" % (path, number, line))
        if not re.match(r"^spare_\d+_\d+$", name) or clock not in CLOCK_PORTS:
            raise CheckError("%s:%d: unparsed line '%s'" % (path, number, line))
        if name in clusters:
            raise CheckError("%s:%d: %s planned twice" % (path, number, name))
        clusters[name] = (x, y, clock)
    if not clusters:
        raise CheckError("plan %s holds no cluster" % path)
    return clusters


def placement_status(text):
    """Placement status of every spare instance in a DEF's components"""
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    status = {}
    for name, body in re.findall(r"^\s*- (spare_\S+) \S+(.*?);", text[start:end], re.M | re.S):
        found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)\b", body)
        status[name.replace("\\", "")] = found.group(1) if found else "no status"
    return status


# ============================================================================
# Connectivity of a DEF
# ============================================================================

class Netlist:
    def __init__(self, layout, views):
        self.layout = layout
        self.masters = {name: component[0] for name, component in layout.components.items()}
        unknown = {master for master in self.masters.values() if master not in views}
        if unknown:
            raise CheckError("no LEF for %s" % ", ".join(sorted(unknown)[:5]))
        self.inputs = {}
        self.outputs = {}
        for master in set(self.masters.values()):
            pins = re.findall(r"PIN (\S+)\s*\n(.*?)END \1", views[master]["text"], re.S)
            self.inputs[master] = [pin for pin, body in pins if "DIRECTION INPUT" in body]
            self.outputs[master] = [pin for pin, body in pins if "DIRECTION OUTPUT" in body]

        self.net_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.ports = defaultdict(list)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "WIRE":
                    continue
                if inst == "PIN":
                    self.ports[net].append(pin)
                    continue
                self.net_of[(inst, pin)] = net
                if pin in self.outputs.get(self.masters.get(inst), ()):
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    def root(self, net, gates=False):
        """Follows a net back through repeaters, and clock gates if asked,
        to a port. Returns the port or None, the inverters passed and what
        stopped the trace."""
        inverters = 0
        for _ in range(64):
            if net is None:
                return None, inverters, "unconnected"
            drivers = self.drivers.get(net, [])
            if not drivers:
                if self.ports.get(net):
                    return self.ports[net][0], inverters, None
                return None, inverters, "net %s has no driver" % net
            if len(drivers) > 1:
                return None, inverters, "net %s has %d drivers" % (net, len(drivers))
            inst, pin = drivers[0]
            master = self.masters[inst]
            if master.startswith(REPEATERS):
                inverters += master.startswith(INVERTERS)
                net = self.net_of.get((inst, "A"))
            elif gates and master.startswith(CLOCK_GATES) and pin == "GCLK":
                net = self.net_of.get((inst, "CLK"))
            else:
                return None, inverters, "driven by %s/%s (%s)" % (inst, pin, master)
        return None, inverters, "no port within 64 cells"

    def chain_loads(self, net, depth=0):
        """Scan inputs and scan-out ports that a net reaches through
        repeaters, and every other load on the way"""
        ends, others = [], []
        if net is None:
            return ends, others
        for port in self.ports.get(net, []):
            (ends if re.match(r"^scan_out\[\d+\]$", port) else others).append("port " + port)
        for inst, pin in self.loads.get(net, []):
            master = self.masters[inst]
            if pin == "SI" and master.startswith("SDFH"):
                ends.append(inst)
            elif pin == "B1" and inst.endswith("_scan_mux"):
                ends.append(inst[:-len("_scan_mux")])
            elif master.startswith(REPEATERS) and pin == "A" and depth < 16:
                output = self.net_of.get((inst, "Y"))
                if output is None:
                    others.append("%s with its output open" % inst)
                more_ends, more_others = self.chain_loads(output, depth + 1)
                ends += more_ends
                others += more_others
            else:
                others.append("%s/%s" % (inst, pin))
        return ends, others


# ============================================================================
# One cluster
# ============================================================================

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def report(self, name, problems, detail):
        ok = not problems
        print("  %s %s: %s" % ("pass" if ok else "fail", name, detail if ok else "; ".join(problems)))
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


def check_cells(checks, netlist, status, views, cluster, plan, cells):
    problems = []
    present = []
    missing = 0
    for cell, master in cells.items():
        inst = "%s_%s" % (cluster, cell)
        found = netlist.masters.get(inst)
        if inst not in status and found is None:
            problems.append("%s missing" % inst)
            missing += 1
        elif status.get(inst) != "FIXED":
            problems.append("%s %s" % (inst, status.get(inst, "not placed")))
        elif found != master:
            problems.append("%s is %s, not %s" % (inst, found, master))
        else:
            present.append(inst)
    if missing == len(cells):
        problems = ["none of its %d cells in the layout" % len(cells)]

    detail = ""
    if present:
        boxes = []
        for inst in present:
            _, x, y, _ = netlist.layout.components[inst]
            width, height = views[netlist.masters[inst]]["size"]
            boxes.append((x, y, x + width, y + height))
        low_x, low_y = min(box[0] for box in boxes), min(box[1] for box in boxes)
        high_x, high_y = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centre = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        detail = ", centre (%.2f, %.2f) um, %.2f um from the plan, %.2f x %.2f um" % (
            centre + (((centre[0] - plan[0]) ** 2 + (centre[1] - plan[1]) ** 2) ** 0.5,
                      high_x - low_x, high_y - low_y))
    checks.report("%s cells" % cluster, problems, "%d of %d cells, all FIXED%s" % (len(present), len(cells), detail))
    return present


def tie_of(netlist, cluster, net):
    """The cluster's tie cell that is the only driver of a net, or a problem"""
    if net is None:
        return None, "unconnected"
    drivers = netlist.drivers.get(net, [])
    if netlist.ports.get(net):
        return None, "net %s reaches port %s" % (net, netlist.ports[net][0])
    if len(drivers) != 1:
        return None, "net %s has %d drivers" % (net, len(drivers))
    inst, pin = drivers[0]
    for tie, tie_pin in TIE_PINS.items():
        if inst == "%s_%s" % (cluster, tie) and pin == tie_pin:
            return tie, None
    return None, "net %s is driven by %s/%s" % (net, inst, pin)


def check_inputs(checks, netlist, cluster, present):
    problems = []
    count = 0
    nets = set()
    for inst in present:
        cell = inst[len(cluster) + 1:]
        if cell in TIE_PINS:
            continue
        master = netlist.masters[inst]
        kind = "mux" if cell.endswith("_scan_mux") else master
        for pin in netlist.inputs[master]:
            if pin in CHAIN_PINS.get(master, ()) or (kind == "mux" and pin in MUX_PINS):
                continue
            count += 1
            net = netlist.net_of.get((inst, pin))
            tie, problem = tie_of(netlist, cluster, net)
            wanted = TIED.get((kind, pin))
            if problem:
                problems.append("%s/%s %s" % (inst, pin, problem))
            elif wanted and tie != wanted:
                problems.append("%s/%s on %s, not %s" % (inst, pin, tie, wanted))
            else:
                nets.add(net)
    checks.report("%s inputs" % cluster, problems,
                  "%d inputs, each driven by the cluster's own tie cells alone (%s)" % (
                      count, ", ".join(sorted(nets)) or "no net"))


def check_outputs(checks, netlist, cluster, present):
    problems = []
    count = 0
    for inst in present:
        cell = inst[len(cluster) + 1:]
        master = netlist.masters[inst]
        for pin in netlist.outputs[master]:
            if master in (SCAN_FLOP, RESET_FLOP) or cell.endswith("_scan_mux"):
                continue
            count += 1
            net = netlist.net_of.get((inst, pin))
            if net is None:
                continue
            ports = netlist.ports.get(net, [])
            loads = netlist.loads.get(net, [])
            if cell in TIE_PINS:
                loads = [(load, pin) for load, pin in loads if not load.startswith(cluster + "_")]
            others = [driver for driver in netlist.drivers.get(net, []) if driver != (inst, pin)]
            if ports or loads or others:
                problems.append("%s/%s on net %s loads %s" % (
                    inst, pin, net, ", ".join(["port " + port for port in ports] +
                                              ["%s/%s" % load for load in loads + others][:4])))
    checks.report("%s outputs" % cluster, problems,
                  "%d outputs unloaded, the tie cells feeding their own cluster alone" % count)


def check_flops(checks, netlist, cluster, present, clock, position, in_strip):
    problems = []
    notes = []
    for inst in present:
        master = netlist.masters[inst]
        if master not in (SCAN_FLOP, RESET_FLOP):
            continue
        name = inst[len(cluster) + 1:]

        # Clock and scan enable
        port, inverters, stop = netlist.root(netlist.net_of.get((inst, "CLK")), gates=True)
        if port != clock or inverters % 2:
            problems.append("%s/CLK %s" % (inst, stop or "reaches %s%s, not %s" % (
                port, " inverted" if inverters % 2 else "", clock)))
        if master == SCAN_FLOP:
            enables = [("SE", inst, 0)]
        else:
            mux = inst + "_scan_mux"
            enables = [("A2", mux, 1), ("B2", mux, 0)]
            data = netlist.net_of.get((inst, "D"))
            if data is None or netlist.drivers.get(data) != [(mux, "Y")] or netlist.loads.get(data) != [(inst, "D")] \
                    or netlist.ports.get(data):
                problems.append("%s/D is not on its scan mux's Y alone" % inst)
        for pin, cell, parity in enables:
            port, inverters, stop = netlist.root(netlist.net_of.get((cell, pin)))
            if port != SCAN_ENABLE or inverters % 2 != parity:
                problems.append("%s/%s %s" % (cell, pin, stop or "reaches %s through %d inverters, wanted %s %s" % (
                    port, inverters, "the inverse of" if parity else "", SCAN_ENABLE)))

        # Chain place and the chain's clock on either side
        ends, others = netlist.chain_loads(netlist.net_of.get((inst, "QN")))
        if len(ends) != 1 or others:
            problems.append("%s/QN reaches %s" % (inst, ", ".join(ends + others) or "nothing"))
        found = position.get(inst)
        if found is None:
            problems.append("%s is on no chain from scan_in to scan_out" % inst)
            continue
        index, place, cells, closed = found
        if not closed:
            problems.append("%s is on chain %d, which does not reach scan_out[%d]" % (inst, index, index))
        hops = []
        for neighbour in cells[max(place - 1, 0):place] + cells[place + 1:place + 2]:
            port, inverters, stop = netlist.root(netlist.net_of.get((neighbour, "CLK")), gates=True)
            if port != clock or inverters % 2:
                problems.append("%s's chain neighbour %s is clocked %s" % (
                    inst, neighbour, "from " + port if port else "by nothing (%s)" % stop))
            here, there = netlist.layout.components[inst], netlist.layout.components[neighbour]
            hops.append(abs(here[1] - there[1]) + abs(here[2] - there[2]))
            if in_strip(here) != in_strip(there):
                problems.append("%s %s an edge strip, its chain neighbour %s %s" % (
                    inst, "in" if in_strip(here) else "outside", neighbour, "in one" if in_strip(there) else "outside"))
        notes.append("%s chain %d position %d of %d, %s um to its neighbours" % (
            name, index, place, len(cells), " and ".join("%.1f" % hop for hop in hops)))
    flops = sum(1 for cell in ("flop0", "flop1") if "%s_%s" % (cluster, cell) in present)
    if flops < 2:
        problems.append("%d of 2 flops in the layout" % flops)
    checks.report("%s flops" % cluster, problems,
                  "%d flops clocked from %s, on chains of %s, QN to the chain alone (%s)" % (
                      flops, clock, clock, "; ".join(notes)))


# ============================================================================
# Main
# ============================================================================

def main():
    args = arguments()
    layout_path = args.layout or "build/%s/6_final.def" % args.level
    plan_path = args.plan or "flow/spares/%s.tsv" % args.level
    label = "spares %s" % args.level
    checks = Checks()
    try:
        plan = read_plan(plan_path)
        planned = len(plan)
        if args.clusters is not None:
            if not 0 < args.clusters <= planned:
                raise CheckError("%d clusters asked of a plan of %d" % (args.clusters, planned))
            plan = dict(list(plan.items())[:args.clusters])
        lefs = args.cell_lefs or kit_lefs()
        if args.level == "bfd_top":
            lefs = lefs + [args.partition_lef]
        missing = [path for path in lefs + [layout_path] if not os.path.isfile(path)]
        if missing:
            raise CheckError("%s is missing" % missing[0])
        views = read_lefs(lefs)
        text = open(layout_path).read()
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not design or design.group(1) != args.level:
            raise CheckError("DEF %s is not a layout of %s" % (layout_path, args.level))
        for section in ("COMPONENTS", "PINS", "NETS"):
            if not re.search(r"^%s \d+ ;" % section, text, re.M) or "\nEND %s" % section not in text:
                raise CheckError("DEF %s has no %s section" % (layout_path, section))
        status = placement_status(text)
        del text
        try:
            layout = Def(layout_path)
        except (ValueError, AttributeError) as error:
            raise CheckError("DEF %s is unreadable (%s)" % (layout_path, error))
        netlist = Netlist(layout, views)
    except (CheckError, OSError) as error:
        print("FAIL %s: cannot check, %s" % (label, error))
        return 1

    ends = {}
    chains = trace_chains(layout, views, CHAIN_PORTS[args.level], ends)
    position = {}
    for index, cells in chains.items():
        for place, cell in enumerate(cells):
            position[cell] = (index, place, cells, ends[index])

    # At the top, a cell below the south row of partitions or above the north
    # row stands in an edge strip, and a spare flop there must stay on its
    # strip's chain.
    partitions = [(x, y) for master, x, y, _ in layout.components.values() if master == "bfd_core"]
    if args.level == "bfd_top":
        if not partitions:
            print("FAIL %s: cannot check, no partition in %s" % (label, layout_path))
            return 1
        height = views["bfd_core"]["size"][1]
        south = min(y for _, y in partitions)
        north = max(y for _, y in partitions) + height

        def in_strip(component):
            return component[2] < south or component[2] > north
    else:
        def in_strip(component):
            return False

    cells = CLUSTER_CELLS[args.level]
    stray = sorted(name for name in set(status) | set(netlist.masters)
                   if SPARE_NAME.match(name) and (SPARE_NAME.match(name).group(1) not in plan
                                                  or SPARE_NAME.match(name).group(2) not in cells))
    checks.report("unplanned spares", ["%d spare instances outside the plan's clusters (%s)" % (
        len(stray), ", ".join(stray[:5]))] if stray else [], "none beyond the %d planned clusters" % len(plan))

    for cluster in sorted(plan, key=lambda name: [int(part) for part in name.split("_")[1:]]):
        present = check_cells(checks, netlist, status, views, cluster, plan[cluster], cells)
        if not present:
            continue
        check_inputs(checks, netlist, cluster, present)
        check_outputs(checks, netlist, cluster, present)
        check_flops(checks, netlist, cluster, present, plan[cluster][2], position, in_strip)

    total = checks.passed + len(checks.failed)
    if checks.failed:
        print("FAIL %s: %d of %d items fail (%s), %s" % (label, len(checks.failed), total,
                                                         ", ".join(checks.failed[:8]), layout_path))
        return 1
    cut = "" if len(plan) == planned else " (the first %d of %d)" % (len(plan), planned)
    print("PASS %s: %d cluster%s of %d cells as planned%s, %d items, %s" % (
        label, len(plan), "" if len(plan) == 1 else "s", len(cells), cut, total, layout_path))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL spares: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
