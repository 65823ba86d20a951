#!/usr/bin/env python3
# ============================================================================
# macro_clock_gates.py : every macro clock pin driven through its own gate
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import Def, kit_lefs, read_lefs  # noqa: E402

MACRO_CLOCK_PINS = {"fakeram7_128x64": ("clk",), "fakeregfile_128x64": ("rclk", "wclk")}
PIN_BUFFER = "BUFx16f_ASAP7_75t_R"
GATE_CELLS = ("ICG",)
TREE_CELLS = ("BUF",)
REPEATER_CELLS = ("BUF", "INV")
CLOCK_PORT = "core_clk"
TEST_PORT = "test_mode"
TIE_CELLS = ("TIEHI", "TIELO")


def arguments():
    parser = argparse.ArgumentParser(description="Each macro clock pin driven by a buffer behind a clock gate of its own.")
    parser.add_argument("--def", dest="defs", nargs="+", default=["build/bfd_core/6_final.def"])
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs (default: the kit's)")
    return parser.parse_args()


# ============================================================================
# Netlist of a DEF
# ============================================================================

class Netlist:
    def __init__(self, layout, views):
        self.masters = {name: component[0] for name, component in layout.components.items()}
        self.nets = layout.nets
        self.net_of = {}
        self.driver = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                self.net_of[(inst, pin)] = net
                if pin in views.get(self.masters.get(inst, ""), {}).get("outputs", ()):
                    self.driver[net] = (inst, pin)
        unknown = {master for master in self.masters.values() if master not in views}
        if unknown:
            raise ValueError("no LEF for %s" % ", ".join(sorted(unknown)[:5]))

    def others(self, net, expected):
        """Connections of a net beyond the expected ones, ports included"""
        return [connection for connection in self.nets.get(net, []) if connection not in expected]

    def source(self, net, port, cells=TREE_CELLS):
        """Follows a net back through the given repeater cells. Returns the
        cells passed and None where it reaches the port with an even number
        of inverters, or what stopped the trace."""
        passed = []
        while net is not None and len(passed) < 64:
            if ("PIN", port) in self.nets.get(net, []) and net not in self.driver:
                inverters = sum(self.masters[inst].startswith("INV") for inst in passed)
                if inverters % 2:
                    return passed, "%d inverters from %s, so its inverse" % (inverters, port)
                return passed, None
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                return passed, "net %s has no driver" % net
            master = self.masters[inst]
            if not master.startswith(cells):
                return passed, "%s (%s) on the way" % (inst, master)
            passed.append(inst)
            net = self.net_of.get((inst, "A"))
        return passed, "no way back to %s" % port


# ============================================================================
# One pin
# ============================================================================

def check_pin(netlist, macro, pin):
    """Problems of one macro clock pin, and a description of its drive"""
    problems = []
    pin_net = netlist.net_of.get((macro, pin))
    if pin_net is None:
        return ["not connected"], ""

    buffer, buffer_pin = netlist.driver.get(pin_net, (None, None))
    if buffer is None:
        return ["pin net %s has no cell driver" % pin_net], ""
    extra = netlist.others(pin_net, [(macro, pin), (buffer, buffer_pin)])
    if extra:
        problems.append("pin net %s also reaches %s" % (pin_net, ", ".join("%s/%s" % item for item in extra[:4])))
    if netlist.masters[buffer] != PIN_BUFFER:
        problems.append("driven by %s (%s), not %s" % (buffer, netlist.masters[buffer], PIN_BUFFER))
        return problems, ""

    gated_net = netlist.net_of.get((buffer, "A"))
    gate, gate_pin = netlist.driver.get(gated_net, (None, None))
    if gate is None or not netlist.masters[gate].startswith(GATE_CELLS) or gate_pin != "GCLK":
        found = "nothing" if gate is None else "%s/%s (%s)" % (gate, gate_pin, netlist.masters[gate])
        problems.append("buffer %s is driven by %s, not a clock gate" % (buffer, found))
        return problems, ""
    extra = netlist.others(gated_net, [(gate, "GCLK"), (buffer, "A")])
    if extra:
        problems.append("gated net %s also reaches %s" % (gated_net, ", ".join("%s/%s" % item for item in extra[:4])))

    clock_buffers, stop = netlist.source(netlist.net_of.get((gate, "CLK")), CLOCK_PORT)
    if stop:
        problems.append("clock of %s is not on the ungated tree: %s" % (gate, stop))
    # Repair may build the static test enable's repeaters from inverter pairs
    _, stop = netlist.source(netlist.net_of.get((gate, "SE")), TEST_PORT, REPEATER_CELLS)
    if stop:
        problems.append("test enable of %s is not %s: %s" % (gate, TEST_PORT, stop))
    enable = netlist.driver.get(netlist.net_of.get((gate, "ENA")))
    if enable is None:
        problems.append("enable of %s has no driver" % gate)
    elif netlist.masters[enable[0]].startswith(TIE_CELLS):
        problems.append("enable of %s is tied by %s" % (gate, enable[0]))

    return problems, "%s, %s, %d tree buffers from %s" % (gate, buffer, len(clock_buffers), CLOCK_PORT)


# ============================================================================
# One DEF
# ============================================================================

def check_def(path, views):
    if not os.path.isfile(path):
        return False, ["    fail %s is missing" % path], 0
    try:
        netlist = Netlist(Def(path), views)
    except (ValueError, AttributeError) as error:
        return False, ["    fail %s is unreadable (%s)" % (path, error)], 0

    lines = []
    failed = []
    pins = 0
    for macro in sorted(netlist.masters):
        for pin in MACRO_CLOCK_PINS.get(netlist.masters[macro], ()):
            pins += 1
            problems, drive = check_pin(netlist, macro, pin)
            if problems:
                failed.append("%s/%s" % (macro, pin))
                lines.append("    fail %s/%s: %s" % (macro, pin, "; ".join(problems)))
            else:
                lines.append("    pass %s/%s: %s" % (macro, pin, drive))
    if not pins:
        failed.append("none")
        lines.append("    fail no macro clock pin in %s" % path)
    return not failed, lines, pins


def main():
    args = arguments()
    lefs = args.lef or kit_lefs()
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        print("FAIL macro_clock_gates: LEF %s is missing" % missing[0])
        return 1
    views = read_lefs(lefs)

    failed = []
    counts = []
    for path in args.defs:
        ok, lines, pins = check_def(path, views)
        print("  %s %s: %d macro clock pins" % ("pass" if ok else "fail", path, pins))
        for line in lines:
            print(line)
        counts.append(pins)
        if not ok:
            failed.append(path)

    if failed:
        print("FAIL macro_clock_gates: %d of %d DEFs failed (%s)" % (len(failed), len(args.defs), ", ".join(failed)))
        return 1
    print("PASS macro_clock_gates: %s macro clock pins in %d DEFs, each driven through its own gate" % (
        "/".join(str(count) for count in counts), len(args.defs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
