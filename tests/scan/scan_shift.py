#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chains import CHAIN_LIMIT, Level  # noqa: E402
from netlist import (CELL_MODELS, MACRO_MODELS, NetlistError, latest_netlist,  # noqa: E402
                     read_modules, rvt_copy)
from simulate import run as simulate_run  # noqa: E402

CLOCK_PORTS = ("core_clk", "hclk")
RESET_PORTS = ("rst_n", "core_rst_n", "hresetn")
HIGH_PORTS  = ("test_mode", "scan_en")
MACRO_PINS  = {"fakeram7_128x64": ("clk",), "fakeregfile_128x64": ("rclk", "wclk")}

# Chains are stitched at placement
STITCHED    = 3


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=("bfd_core", "bfd_top"), required=True)
    parser.add_argument("--netlist", help="level netlist (default: its latest stitched stage)")
    parser.add_argument("--core-netlist", help="partition netlist inside the top (default: its latest stitched stage)")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--chain-clocks", action="store_true",
                        help="also require the flops of each chain to be clocked from one clock port")
    return parser.parse_args()


# ============================================================================
# Structure
# ============================================================================

def structure(args):
    core_path = args.core_netlist or latest_netlist("build/bfd_core", STITCHED)
    if args.level == "bfd_core":
        level_path = args.netlist or core_path
        paths = [level_path]
    else:
        level_path = args.netlist or latest_netlist("build/bfd_top", STITCHED)
        paths = [core_path, level_path]
    for path in paths:
        if path is None or not os.path.exists(path):
            raise NetlistError("no stitched netlist for %s (%s)" % (args.level, path))
    modules = read_modules(paths)
    print("netlists: " + " ".join(paths))

    child_chains = {}
    problems = []
    flop_count = 0
    if args.level == "bfd_top":
        core = Level(modules, "bfd_core")
        child_chains["bfd_core"] = core.chains()
        problems += check_level(core, child_chains["bfd_core"], "bfd_core")
        copies = sum(1 for cell, _, _ in modules["bfd_top"].instances if cell == "bfd_core")
        flop_count += copies * len(core.flops())
    level = Level(modules, args.level)
    chains = level.chains(child_chains)
    problems += check_level(level, chains, args.level, child_chains)
    flop_count += len(level.flops())
    if args.chain_clocks:
        problems += check_clocks(level, chains, args.level, {"bfd_core": core} if args.level == "bfd_top" else None)
    return paths, level, chains, problems, flop_count, macro_clock_pins(modules, args.level)


def macro_clock_pins(modules, name):
    """Macro clock pins of a module, those of its partition copies included"""
    count = 0
    for cell, _, _ in modules[name].instances:
        if cell in MACRO_PINS:
            count += len(MACRO_PINS[cell])
        elif cell in modules:
            count += macro_clock_pins(modules, cell)
    return count


def check_level(level, chains, name, child_chains=None):
    problems = []
    for chain in chains:
        if chain.error:
            problems.append("%s chain %d: %s" % (name, chain.index, chain.error))
        if len(chain) > CHAIN_LIMIT:
            problems.append("%s chain %d: %d flops, over %d" % (name, chain.index, len(chain), CHAIN_LIMIT))
        if len(chain) == 0:
            problems.append("%s chain %d: holds no flop" % (name, chain.index))

    # Top pin 8i+j carries chain j of u_core{i} and nothing else
    if child_chains:
        for chain in chains:
            owners = {flop.split("/")[0] for flop in chain.flops if "/" in flop}
            if chain.index < 64:
                wanted = "u_core%d" % (chain.index // 8)
                inner = child_chains["bfd_core"][chain.index % 8]
                if owners != {wanted} or len(chain) != len(inner):
                    problems.append("%s chain %d: passes %s, not chain %d of %s alone" % (
                        name, chain.index, ", ".join(sorted(owners)) or "no partition", chain.index % 8, wanted))
            elif owners:
                problems.append("%s chain %d: a top chain passes %s" % (name, chain.index, ", ".join(sorted(owners))))

    # Every flop of the level, the partitions' included, on exactly one chain
    flops = set(level.flops())
    for cell, instance, _ in level.module.instances:
        if child_chains and cell in child_chains:
            for chain in child_chains[cell]:
                flops.update(instance + "/" + flop for flop in chain.flops)
    seen = {}
    for chain in chains:
        for flop in chain.flops:
            if flop in seen:
                problems.append("%s: %s is on chains %d and %d" % (name, flop, seen[flop], chain.index))
            seen[flop] = chain.index
    missing = sorted(flops - set(seen))
    for flop in missing[:20]:
        problems.append("%s: %s is on no chain" % (name, flop))
    if len(missing) > 20:
        problems.append("%s: %d more flops are on no chain" % (name, len(missing) - 20))
    for latch in level.latches():
        print("note: latch %s is not scanned" % latch)
    return problems


# The shift harness drives every clock port from one clock, so a chain that
# mixes clocks still shifts there. It is caught here from the netlist.
def check_clocks(level, chains, name, child_levels=None):
    problems = []
    chains_of = collections.Counter()
    for chain in chains:
        flops = collections.defaultdict(list)
        for flop in chain.flops:
            flops[level.clock_of(flop, child_levels)].append(flop)
        for (kind, source), members in sorted(flops.items()):
            if kind != "port" or source not in CLOCK_PORTS:
                problems.append("%s chain %d: %d flops clocked from %s, not a clock port (first %s)" % (
                    name, chain.index, len(members), source, members[0]))
        if len(flops) > 1:
            problems.append("%s chain %d mixes clocks: %s" % (name, chain.index, ", ".join(
                "%s %d flops (first %s)" % (source, len(members), members[0])
                for (_, source), members in sorted(flops.items()))))
        elif flops:
            chains_of[next(iter(flops))[1]] += 1
    print("%s chain clocks: %s" % (name, ", ".join("%s %d chains" % item for item in sorted(chains_of.items()))
                                   or "none on a single clock"))
    return problems


# ============================================================================
# Stimulus and harness
# ============================================================================

def streams(chains):
    """One input stream a chain: alternating, walking ones, then random bits."""
    longest = max(len(chain) for chain in chains)
    length = longest + 128
    result = []
    for chain in chains:
        generator = random.Random(1000 + chain.index)
        bits = [index % 2 for index in range(32)]
        for position in range(6):
            bits += [1 if offset == position else 0 for offset in range(16)]
        bits += [generator.randint(0, 1) for _ in range(length - len(bits))]
        result.append(bits)
    return result, length + longest


# test_mode holds every macro clock gate open, so each macro clock pin must
# rise with the clock in every shift cycle.
CLOCK_PROBES = """
package scan_clock_pkg;

  int   pin_count  = 0;
  int   held_count = 0;
  event report;

endpackage

module scan_clock_pin #(
  parameter string PIN = "clk"
) (
  input logic pin
);

  int rises = 0;

  initial scan_clock_pkg::pin_count++;

  always @(posedge pin)
    if (pin === 1'b1)
      rises++;

  always @(scan_clock_pkg::report) begin
    if (rises != {cycles}) begin
      scan_clock_pkg::held_count++;
      if (scan_clock_pkg::held_count <= 20)
        $display("SHIFT HELD %m %s: %0d rises in {cycles} cycles", PIN, rises);
    end
  end

endmodule

bind fakeram7_128x64    scan_clock_pin #(.PIN("clk"))  u_scan_clk  (.pin(clk));
bind fakeregfile_128x64 scan_clock_pin #(.PIN("rclk")) u_scan_rclk (.pin(rclk));
bind fakeregfile_128x64 scan_clock_pin #(.PIN("wclk")) u_scan_wclk (.pin(wclk));
"""


def write_harness(directory, level, width, cycles):
    module = level.module
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in CLOCK_PORTS:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port in RESET_PORTS or port in HIGH_PORTS:
            value = "1'b1"
        else:
            value = "'0"
        connections.append("    .%-12s (%s)" % (port, value))
    text = """// ============================================================================
// scan_tb.sv : shift harness generated for one netlist
// ============================================================================

`timescale 1ns/1ps
{probes}
module scan_tb;

  logic                 clock = 1'b0;
  logic [{msb}:0]       scan_in = '0;
  wire  [{msb}:0]       scan_out;
  logic [{msb}:0]       stream [0:{last}];

  {top} dut (
{connections}
  );

  // Inputs move with the clock low, outputs are read 1 ns before the fall
  initial begin
    $readmemb("{stream}", stream);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stream[cycle];
      #5 clock = 1'b1;
      #4 $display("SHIFT %0d %b", cycle + 1, scan_out);
      #1 clock = 1'b0;
    end
    -> scan_clock_pkg::report;
    #1 $display("SHIFT CLOCKS %0d pins, %0d held", scan_clock_pkg::pin_count, scan_clock_pkg::held_count);
    $display("SHIFT END");
    $finish;
  end

endmodule
""".format(msb=width - 1, last=cycles - 1, top=module.name, connections=",\n".join(connections),
           stream=os.path.join(directory, "stream.mem"), cycles=cycles,
           probes=CLOCK_PROBES.replace("{cycles}", str(cycles)))
    path = os.path.join(directory, "scan_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def write_stream(directory, bit_streams, cycles):
    width = len(bit_streams)
    with open(os.path.join(directory, "stream.mem"), "w") as handle:
        for cycle in range(cycles):
            word = "".join(str(bit_streams[chain][cycle]) if cycle < len(bit_streams[chain]) else "0"
                           for chain in range(width - 1, -1, -1))
            handle.write(word + "\n")


# ============================================================================
# Simulation
# ============================================================================

def simulate(args, directory, sources):
    return simulate_run(directory, sources, "scan_tb", args.sim, args.threads, args.timeout)


def compare_clocks(output, pins, cycles):
    """Every macro clock pin rose in each shift cycle"""
    for line in re.findall(r"^SHIFT HELD .*$", output, re.M):
        print(line)
    match = re.search(r"^SHIFT CLOCKS (\d+) pins, (\d+) held\s*$", output, re.M)
    if match is None:
        return ["the simulation printed no macro clock count"]
    seen, held = int(match.group(1)), int(match.group(2))
    problems = []
    if seen != pins:
        problems.append("%d macro clock pins watched, the netlist has %d" % (seen, pins))
    if held:
        problems.append("%d macro clock pins missed a rise in %d shift cycles, so test_mode left their gates "
                        "closed" % (held, cycles))
    return problems


def compare(output, chains, bit_streams, cycles):
    samples = {}
    for cycle, word in re.findall(r"^SHIFT (\d+) ([01xXzZ]+)\s*$", output, re.M):
        samples[int(cycle)] = word[::-1]
    if "SHIFT END" not in output or len(samples) != cycles:
        return ["the simulation printed %d of %d cycles" % (len(samples), cycles)]
    problems = []
    for chain in chains:
        length = len(chain)
        wrong = []
        for cycle in range(1, cycles + 1):
            seen = samples[cycle][chain.index].lower()
            if cycle < length:
                if seen != "x":
                    wrong.append("cycle %d: %s before the first bit can arrive" % (cycle, seen))
                continue
            position = cycle - length
            if position >= len(bit_streams[chain.index]):
                break
            expected = str(bit_streams[chain.index][position] ^ chain.inverting)
            if seen != expected:
                wrong.append("cycle %d: %s, expected %s" % (cycle, seen, expected))
        if wrong:
            problems.append("chain %d (%d flops): %d wrong samples, first %s" % (
                chain.index, length, len(wrong), wrong[0]))
    return problems


# ============================================================================
# Main
# ============================================================================

def main():
    args = arguments()
    directory = os.path.abspath(os.path.join(args.build, args.level))
    os.makedirs(directory, exist_ok=True)
    try:
        paths, level, chains, problems, flop_count, pins = structure(args)
        lengths = [len(chain) for chain in chains]
        print("%s: %d chains, %d flops, longest %d, shortest %d, %d inverting" % (
            args.level, len(chains), flop_count, max(lengths), min(lengths),
            sum(chain.inverting for chain in chains)))
        for problem in problems:
            print("error: " + problem)
        if problems:
            print("FAIL scan_shift %s: %d structural errors" % (args.level, len(problems)))
            return 1

        bit_streams, cycles = streams(chains)
        write_stream(directory, bit_streams, cycles)
        sources = list(CELL_MODELS) + list(MACRO_MODELS)
        for path in paths:
            copy = os.path.join(directory, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path))
            rvt_copy(path, copy)
            sources.append(copy)
        sources.append(write_harness(directory, level, len(chains), cycles))
        output = simulate(args, directory, sources)
        problems = compare(output, chains, bit_streams, cycles) + compare_clocks(output, pins, cycles)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL scan_shift %s: %s" % (args.level, error))
        return 1

    for problem in problems:
        print("error: " + problem)
    if problems:
        print("FAIL scan_shift %s: %d chains or clock counts wrong (four states)" % (args.level, len(problems)))
        return 1
    print("PASS scan_shift %s: %d chains of at most %d flops shift exactly%s, %d cycles, %d macro clock pins "
          "rise in each (four states)" % (args.level, len(chains), max(lengths),
                                          ", each on one clock" if args.chain_clocks else "", cycles, pins))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL scan_shift: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
