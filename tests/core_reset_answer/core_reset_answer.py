#!/usr/bin/env python3
# ============================================================================
# core_reset_answer.py : core accesses against a skewed core reset
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
HARNESS = os.path.join(HERE, "core_reset_answer_tb.sv")
INCLUDE = "core_reset_answer_flops.svh"
sys.path.insert(0, os.path.join(HERE, "..", "scan"))
sys.path.insert(0, os.path.join(HERE, "..", "reset_crossing"))

from elaborate import CELLS, MACROS, ElaborationError, rtl_files  # noqa: E402
from netlist import NetlistError  # noqa: E402
from reset_crossing import CheckError, Netlist, ResetSources, elaborate, registers  # noqa: E402
from simulate import step  # noqa: E402

BLOCK = "bfd_regs"
CORE_RESETS = ("core_rst_n", "core_rst_sync_n")

# The exact case names the agent's acknowledge flop and its request
# synchronizer, which must both be on the core reset.
ACKNOWLEDGE = "u_agent.access_ack_q"
REQUEST_SYNC = "u_agent.u_access_req_sync."

# Clock pairs in ps. The first is the design's at an even core period, the
# second the interface's other hclk period for the OKAY bound.
CLOCKS = [(668, 1336), (668, 1428)]
STEP_PS = 20
WINDOW_PS = 60
ORDERS = 4
SEED = 20261

LINE_PREFIX = "CORE_RESET_ANSWER "
PATTERNS = {
    "clocks": re.compile(r"^CORE_RESET_ANSWER CLOCKS core_ps=(\d+) hclk_ps=(\d+) step_ps=(\d+) window_ps=(\d+) "
                         r"orders=(\d+) seed=(\d+) flops=(\d+) registers=(\d+) sources=(\d+)$"),
    "reference": re.compile(r"^CORE_RESET_ANSWER REFERENCE kind=(status|mbist) (?:waits=(\d+) length=([\d.]+)|"
                            r"outcome=(\w+) data=(\S+)) result=(pass|fail)$"),
    "run": re.compile(r"^CORE_RESET_ANSWER RUN (\d+) kind=(status|mbist) case=(sweep|exact\d) offset=(-?\d+) "
                      r"order=(\d+) address=([\d.]+) fall=([\d.]+) end=([\d.]+) outcome=(OKAY|ERROR|SHAPE|HANG) "
                      r"data=(\S+) waits=(\d+) result=(pass|fail)(?: (.+))?$"),
    "arrival": re.compile(r"^CORE_RESET_ANSWER ARRIVAL (\d+) (.+) ([\d.]+)$"),
    "done": re.compile(r"^CORE_RESET_ANSWER DONE runs=(\d+) sweep=(\d+) failed=(\d+) okay=(\d+) error=(\d+) "
                       r"okay_after_fall=(\d+) longest_okay_ps=(-?\d+) longest_run=(-?\d+) longest_last_ps=(-?\d+) "
                       r"result=(pass|fail)$"),
}
SIMULATOR_PROBLEM = re.compile(r"\b(error|fatal|assertion)\b", re.I)
REPORT_LIMIT = 4


def arguments():
    parser = argparse.ArgumentParser(description="Core register accesses of the register block against a core "
                                                 "reset that reaches each flop at its own instant, swept over "
                                                 "the access.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--build", default="build/checks/core_reset_answer")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--step-ps", type=int, default=STEP_PS)
    parser.add_argument("--window-ps", type=int, default=WINDOW_PS,
                        help="span over which the core reset reaches the registers")
    parser.add_argument("--orders", type=int, default=ORDERS, help="random arrival orders per instant")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


# ============================================================================
# Registers on the core reset
# ============================================================================

def core_reset_flops(rtl, directory):
    """Every register bit of the block whose asynchronous reset comes from
    either core reset input, grouped by the variable that holds it, with
    its reset value."""
    design = elaborate(rtl, BLOCK, [], directory)
    netlist = Netlist(design, BLOCK, ["test_mode=0"])
    module = design["modules"][BLOCK]
    found, output_of = registers(netlist)
    sources = ResetSources(netlist, output_of)
    variables = {}
    for register in found:
        if not register.async_bits or not set(sources.ports(register)) & set(CORE_RESETS):
            continue
        cell = netlist.cells[register.cell]
        if not register.cell.startswith("$driver$"):
            raise CheckError("register cell %s on the core reset has no variable name" % register.cell)
        base = register.cell[len("$driver$"):]
        if "[" in base:
            raise CheckError("register %s on the core reset is an array element, which cannot be forced" % base)
        net = module["netnames"].get(base)
        if net is None or net.get("upto"):
            raise CheckError("register %s on the core reset has no plain vector of its name" % base)
        position = net["bits"].index(register.output) + net.get("offset", 0)
        index = cell["connections"]["Q"].index(register.output)
        if register.kind in ("$adff", "$adffe"):
            value = cell["parameters"]["ARST_VALUE"][::-1][index]
        elif register.kind in ("$aldff", "$aldffe"):
            value = cell["connections"]["AD"][index]
        else:
            raise CheckError("register %s (%s) has a reset that the check cannot model" % (register.name,
                                                                                           register.kind))
        if value not in ("0", "1"):
            raise CheckError("register %s has no constant reset value" % register.name)
        entry = variables.setdefault(base, {"width": len(net["bits"]), "offset": net.get("offset", 0), "bits": {}})
        entry["bits"][position] = value
    if not variables:
        raise CheckError("no register of %s is reset by %s" % (BLOCK, " or ".join(CORE_RESETS)))
    return variables


def write_include(path, variables):
    names = sorted(variables)
    bits = [(index, name, position, value) for index, name in enumerate(names)
            for position, value in sorted(variables[name]["bits"].items())]
    widest = max(variables[name]["width"] for name in names)
    acknowledge = names.index(ACKNOWLEDGE)

    def signal(name):
        return "dut." + name

    lines = ["// Written by tests/core_reset_answer/core_reset_answer.py from the register block's RTL", "",
             "localparam int FLOP_REGISTERS   = %d;" % len(names),
             "localparam int FLOP_BITS        = %d;" % len(bits),
             "localparam int FLOP_WIDTH       = %d;" % widest,
             "localparam int FLOP_ACKNOWLEDGE = %d;" % acknowledge, ""]
    for index, name in enumerate(names):
        lines.append("logic [%d:0] flop_hold_%d;" % (variables[name]["width"] - 1, index))
    lines += ["", "function automatic int flop_register(input int index);", "  case (index)"]
    lines += ["    %d: return %d;" % (bit, register) for bit, (register, _, _, _) in enumerate(bits)]
    lines += ["    default: return -1;", "  endcase", "endfunction", "",
              "function automatic int flop_position(input int index);", "  case (index)"]
    lines += ["    %d: return %d;" % (bit, position - variables[name]["offset"])
              for bit, (_, name, position, _) in enumerate(bits)]
    lines += ["    default: return -1;", "  endcase", "endfunction", "",
              "function automatic logic flop_reset(input int index);", "  case (index)"]
    lines += ["    %d: return 1'b%s;" % (bit, value) for bit, (_, _, _, value) in enumerate(bits)]
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", "",
              "function automatic string flop_name(input int register);", "  case (register)"]
    lines += ["    %d: return \"%s\";" % (index, name) for index, name in enumerate(names)]
    lines += ["    default: return \"\";", "  endcase", "endfunction", "",
              "function automatic int flop_width(input int register);", "  case (register)"]
    lines += ["    %d: return %d;" % (index, variables[name]["width"]) for index, name in enumerate(names)]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic logic [FLOP_WIDTH-1:0] flop_value(input int register);", "  case (register)"]
    lines += ["    %d: return FLOP_WIDTH'(%s);" % (index, signal(name)) for index, name in enumerate(names)]
    lines += ["    default: return 'x;", "  endcase", "endfunction", "",
              "task automatic flop_set(input int register, input logic [FLOP_WIDTH-1:0] value);", "  case (register)"]
    lines += ["    %d: flop_hold_%d = value[%d:0];" % (index, index, variables[name]["width"] - 1)
              for index, name in enumerate(names)]
    lines += ["    default: ;", "  endcase", "endtask", "",
              "task automatic flop_force(input int register);", "  case (register)"]
    lines += ["    %d: force %s = flop_hold_%d;" % (index, signal(name), index) for index, name in enumerate(names)]
    lines += ["    default: ;", "  endcase", "endtask", "",
              "task automatic flop_release(input int register);", "  case (register)"]
    lines += ["    %d: release %s;" % (index, signal(name)) for index, name in enumerate(names)]
    lines += ["    default: ;", "  endcase", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(bits)


# ============================================================================
# Runs
# ============================================================================

def simulate(folder, listing, args, core_ps, hclk_ps):
    command = shlex.split(args.sim.format(files=listing, top="core_reset_answer_tb", threads=1))
    command += ["+core_ps=%d" % core_ps, "+hclk_ps=%d" % hclk_ps, "+step_ps=%d" % args.step_ps,
                "+window_ps=%d" % args.window_ps, "+orders=%d" % args.orders, "+seed=%d" % SEED]
    log = os.path.join(folder, "sim.log")
    started = time.perf_counter()
    crash = None
    try:
        step(command, log, args.timeout)
    except NetlistError as error:
        crash = str(error)
    output = open(log).read() if os.path.exists(log) else ""
    return output, crash, log, time.perf_counter() - started


def parse(output, crash, log, core_ps, hclk_ps):
    """The runs of one log and every problem with it."""
    result = {"runs": [], "arrivals": {}, "references": [], "done": None, "clocks": None, "problems": []}
    for line in output.splitlines():
        if not line.startswith(LINE_PREFIX):
            if SIMULATOR_PROBLEM.search(line):
                result["problems"].append("simulator: %s" % line.strip())
            continue
        kind = next((name for name, pattern in PATTERNS.items() if pattern.match(line)), None)
        if kind is None:
            result["problems"].append("unparsed line: %s" % line.strip())
            continue
        match = PATTERNS[kind].match(line)
        if kind == "clocks":
            result["clocks"] = match.groups()
        elif kind == "reference":
            result["references"].append(match.groups())
            if match.group(6) != "pass":
                result["problems"].append("undisturbed %s access ended %s %s" % (match.group(1), match.group(4),
                                                                                 match.group(5)))
        elif kind == "run":
            result["runs"].append(match.groups())
        elif kind == "arrival":
            result["arrivals"].setdefault(int(match.group(1)), []).append((match.group(2), float(match.group(3))))
        else:
            result["done"] = match.groups()
    if crash:
        result["problems"].append(crash)
    if result["clocks"] is None or (int(result["clocks"][0]), int(result["clocks"][1])) != (core_ps, hclk_ps):
        result["problems"].append("no clock line for core_clk %d ps and hclk %d ps" % (core_ps, hclk_ps))
    if len(result["references"]) != 2:
        result["problems"].append("%d undisturbed accesses reported, not 2" % len(result["references"]))
    if result["done"] is None:
        result["problems"].append("no verdict (log %s)" % log)
    else:
        runs, sweep, failed = (int(value) for value in result["done"][:3])
        bench_failed = sum(1 for run in result["runs"] if run[11] == "fail")
        if runs != len(result["runs"]) or failed != bench_failed:
            result["problems"].append("the verdict counts %d runs and %d failures, the log %d and %d" % (
                runs, failed, len(result["runs"]), bench_failed))
        if (failed == 0) != (result["done"][9] == "pass"):
            result["problems"].append("the verdict %s disagrees with its %d failures" % (result["done"][9], failed))
        exact = sum(1 for run in result["runs"] if run[2] != "sweep")
        if exact != 4 or sweep != runs - exact or sweep == 0:
            result["problems"].append("%d exact and %d sweep runs, not 4 and more than 0" % (exact, sweep))
    return result


def describe(run, arrivals):
    number, kind, case, offset, order, address, fall, end, outcome, data, waits, _, why = run
    text = "run %s %s %s offset %s ps order %s: %s%s after %s waits, address edge %.3f ns, first arrival %.3f ns, " \
           "end %.3f ns: %s" % (number, kind, case, offset, order, outcome,
                                " %s" % data if outcome == "OKAY" else "", waits, float(address), float(fall),
                                float(end), why)
    lines = [text]
    if arrivals:
        instants = {}
        for name, value in arrivals:
            instants.setdefault(value, []).append(name)
        lines.append("    arrivals, ps from the address edge: " + "; ".join(
            "%+.2f %s" % ((value - float(address)) * 1000.0, ", ".join(names))
            for value, names in sorted(instants.items())))
    return lines


def main():
    args = arguments()
    os.chdir(REPO)
    directory = os.path.abspath(args.build)
    os.makedirs(directory, exist_ok=True)
    subject = "RTL of %s in %s" % (BLOCK, args.rtl_dir) if args.rtl_dir else "RTL of %s" % BLOCK
    started = time.perf_counter()
    try:
        if "{files}" not in args.sim or "{top}" not in args.sim:
            raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
        rtl = rtl_files(args.rtl_dir)
        variables = core_reset_flops(rtl, os.path.join(directory, "block"))
        missing = [name for name in (ACKNOWLEDGE,) if name not in variables]
        if not any(name.startswith(REQUEST_SYNC) for name in variables):
            missing.append(REQUEST_SYNC + "*")
        if missing:
            raise CheckError("the exact case's %s not on the core reset in the RTL" % ", ".join(missing))
        bits = write_include(os.path.join(directory, INCLUDE), variables)
        print("  core reset: %d bits in %d registers of %s: %s" % (
            bits, len(variables), BLOCK, ", ".join("%s%s" % (name, "[%d]" % variables[name]["width"]
                                                             if variables[name]["width"] > 1 else "")
                                                   for name in sorted(variables))))

        sources = [CELLS] + list(MACROS.values()) + rtl + [HARNESS]
        for path in sources:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)
        listing = os.path.join(directory, "files.f")
        with open(listing, "w") as handle:
            handle.write("+incdir+%s\n" % directory)
            handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(CLOCKS)))) as pool:
            for core_ps, hclk_ps in CLOCKS:
                folder = os.path.join(directory, "hclk_%d" % hclk_ps)
                os.makedirs(folder, exist_ok=True)
                jobs[(core_ps, hclk_ps)] = pool.submit(simulate, folder, listing, args, core_ps, hclk_ps)
        results = {}
        for key, job in jobs.items():
            output, crash, log, seconds = job.result()
            results[key] = (parse(output, crash, log, *key), seconds, log)
    except (NetlistError, ElaborationError, CheckError, OSError, KeyError, ValueError) as error:
        print("FAIL core_reset_answer: %s" % error)
        return 1

    failed = False
    summaries = []
    for (core_ps, hclk_ps), (result, seconds, log) in results.items():
        runs = result["runs"]
        failures = [run for run in runs if run[11] == "fail"]
        okay = sum(1 for run in runs if run[8] == "OKAY")
        errors = sum(1 for run in runs if run[8] == "ERROR")
        waits = max([int(run[10]) for run in runs if run[8] in ("OKAY", "ERROR")], default=0)
        first, last = (int(result["done"][6]), int(result["done"][8])) if result["done"] else (-1, -1)
        label = "hclk %d ps" % hclk_ps
        longest = "longest OKAY %s after the first arrival, %s after the last" % (
            "%d ps (%.2f hclk)" % (first, first / hclk_ps) if first >= 0 else "none",
            "%d ps" % last if last >= 0 else "none")
        print("  core_clk %d ps, %s: %d runs (%d exact), %d OKAY, %d ERROR, at most %d wait states, %d failed, "
              "%s, %.0f s, log %s" % (core_ps, label, len(runs), sum(1 for run in runs if run[2] != "sweep"), okay,
                                      errors, waits, len(failures), longest, seconds, log))
        for problem in result["problems"]:
            print("    problem: %s" % problem)
        groups = {}
        for run in failures:
            groups.setdefault((run[1], run[2] != "sweep", run[12]), []).append(run)
        for (kind, exact, why), members in sorted(groups.items()):
            print("    %d %s%s runs: %s" % (len(members), kind, " exact" if exact else "", why))
        shown = [run for run in failures if run[2] != "sweep"] + \
                [run for run in failures if run[2] == "sweep"][:REPORT_LIMIT]
        for run in shown:
            for line in describe(run, result["arrivals"].get(int(run[0]))):
                print("    " + line)
        if failures or result["problems"]:
            failed = True
        summaries.append("%s %d runs %d failed, %s" % (label, len(runs), len(failures) + len(result["problems"]),
                                                        "longest OKAY %d ps after the first arrival" % first
                                                        if first >= 0 else "no OKAY after the first arrival"))

    summary = "; ".join(summaries)
    seconds = time.perf_counter() - started
    if failed:
        print("FAIL core_reset_answer: %s on %s at core_clk %d ps (%.0f s)" % (summary, subject, CLOCKS[0][0],
                                                                               seconds))
        return 1
    print("PASS core_reset_answer: %s on %s at core_clk %d ps, every access OKAY with a value held or a two-cycle "
          "ERROR (%.0f s)" % (summary, subject, CLOCKS[0][0], seconds))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL core_reset_answer: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
