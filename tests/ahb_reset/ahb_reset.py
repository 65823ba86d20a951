#!/usr/bin/env python3
# ============================================================================
# ahb_reset.py : AHB-Lite transfers at the first edge after hresetn
# ============================================================================

import argparse
import os
import re
import shlex
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
HARNESS = os.path.join(HERE, "ahb_reset_tb.sv")
sys.path.insert(0, os.path.join(HERE, "..", "scan"))
sys.path.insert(0, os.path.join(HERE, "..", "reset_crossing"))

from elaborate import ElaborationError, existing_wires, rtl_files  # noqa: E402
from netlist import CELL_MODELS, MACRO_MODELS, NetlistError  # noqa: E402
from reset_crossing import (CheckError, Netlist, assertion_masks, clock_ports, elaborate,  # noqa: E402
                            register_base, registers)
from simulate import clock_plusargs, step  # noqa: E402

BLOCK = "bfd_regs"
BLOCK_INSTANCE = "u_regs"

# Registers of the block that the fabric reset clears. Each must leave it at
# the first hclk edge after hresetn rises, and the list must match the RTL.
FABRIC_RESET_REGISTERS = [
    "u_slave.ready_q", "u_slave.error_q", "u_slave.phase_q", "u_slave.write_q", "u_slave.ack_seen_q",
    "u_slave.access_req_q", "u_slave.read_data_q", "u_config.decode_q", "u_config.core_q",
    "u_config.shadow_ack_q",
]

# Views of a reset that a synchronizer gives and that can still change on
# edges other than those of the reset's own change. The skew run holds each
# view at its old value for the given number of extra edges of the
# synchronizer's clock, with each of the listed resets. A name that the RTL
# does not hold fails the run.
#   view                      synchronizer                   event             late edges     resets
SKEWS = [
    ("u_regs.fabric_alive",    "u_regs.u_fabric_alive_sync",  "fabric release",   (1, 2, 3, 6, 12), ("hresetn alone",)),
    ("u_regs.fabric_released", "u_regs.u_fabric_assert_sync", "fabric assertion", (1, 2, 4),     ("hresetn alone",)),
    ("u_regs.core_alive",      "u_regs.u_core_alive_sync",    "core release",     (1, 2),        ("both resets together",
                                                                                                   "core_rst_n released first")),
]

EVENTS = ["fabric release", "fabric assertion", "core release"]
RESETS = ["hresetn alone", "both resets together", "core_rst_n released first"]

RUNS = [("runs", []), ("skew", ["+skew"])]


def arguments():
    parser = argparse.ArgumentParser(description="Fabric and core register transfers taken at the first hclk edge "
                                                 "after hresetn rises, behind a bus multiplexer, on the top's RTL.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--build", default="build/checks/ahb_reset")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


# ============================================================================
# Fabric reset of the register block
# ============================================================================

def in_reset(netlist, view, register):
    """Whether the fabric reset holds a register bit in the given view: its
    asynchronous clear is active, or its input is a constant that it takes."""
    parameters = netlist.cells[register.cell]["parameters"]
    if register.kind in ("$adff", "$adffe"):
        if view.value(register.async_bits[0]) == int(parameters["ARST_POLARITY"], 2):
            return True
    elif register.kind in ("$aldff", "$aldffe"):
        load, value = register.async_bits
        if view.value(load) == int(parameters["ALOAD_POLARITY"], 2) and view.value(value) is not None:
            return True
    elif register.async_bits:
        raise CheckError("cannot judge the reset of %s (%s)" % (register.name, register.kind))
    if register.kind in ("$dffe", "$adffe") and view.value(register.sync_bits[1]) != 1:
        return False
    return view.value(register.sync_bits[0]) is not None


def block_netlist(rtl, directory):
    """The register block's RTL flattened by the open synthesis tool, in
    functional mode, with its register bits."""
    design = elaborate(rtl, BLOCK, [], directory)
    netlist = Netlist(design, BLOCK, ["test_mode=0"])
    found, _ = registers(netlist)
    return netlist, found


def block_resets(netlist, found):
    """The hclk register bits of the block that the fabric reset clears, and
    how many of them it holds for each level of hresetn and of its hclk
    synchronizers."""
    fabric_bits = [bit for bit, port in netlist.inputs.items() if port == "hresetn"]
    if not fabric_bits:
        raise CheckError("%s has no input hresetn" % BLOCK)
    hclk = [register for register in found if clock_ports(netlist, register) == ["hclk"]]

    def clock_of(register):
        return clock_ports(netlist, register)

    masks = assertion_masks(netlist, found, fabric_bits, "hclk", clock_of)
    stages = sorted((stage.name, bit, value) for bit, (stage, value) in masks.items())

    def view(level, levels):
        ties = {bit: level for bit in fabric_bits}
        ties.update({bit: stage_level for (_, bit, _), stage_level in zip(stages, levels)})
        return netlist.masked(ties)

    # Held in reset: hresetn low long enough for every synchronizer to show
    # it. A bit that is constant also out of reset, such as a synchronizer's
    # first stage, is no reset.
    asserted = view(0, [1 - value for _, _, value in stages])
    running = view(1, [value for _, _, value in stages])
    cleared = [register for register in hclk
               if in_reset(netlist, asserted, register) and not in_reset(netlist, running, register)]
    table = {}
    for level in (0, 1):
        for index in range(2 ** len(stages)):
            levels = [(index >> position) & 1 for position in range(len(stages))]
            state = view(level, levels)
            table[(level, tuple(levels))] = sum(1 for register in cleared if in_reset(netlist, state, register))

    problems = []
    names = sorted({register_base(register.name).replace("[*]", "") for register in cleared})
    missing = [name for name in FABRIC_RESET_REGISTERS if name not in names]
    extra = [name for name in names if name not in FABRIC_RESET_REGISTERS]
    if not stages:
        problems.append("no synchronizer of hresetn on hclk in %s" % BLOCK)
    if missing:
        problems.append("listed registers that hresetn and its hclk synchronizers do not hold in reset: %s"
                        % ", ".join(missing))
    if extra:
        problems.append("registers that hresetn and its hclk synchronizers hold in reset but not listed: %s"
                        % ", ".join(extra))
    release = (1, tuple(1 - value for _, _, value in stages))
    if stages and table[release]:
        problems.append("%d register bits still held when hresetn rises" % table[release])
    return {"stages": stages, "table": table, "total": len(cleared), "registers": names, "problems": problems}


def write_block(path, resets):
    """The module that tells how many listed register bits the fabric reset
    holds for the levels of hresetn and its hclk synchronizers."""
    stages = resets["stages"]
    width = max(1, len(stages))
    lines = ["// Written by tests/ahb_reset/ahb_reset.py from the register block's RTL", "",
             "module ahb_reset_block;", "",
             "  function automatic int total();", "    return %d;" % resets["total"], "  endfunction", "",
             "  function automatic logic [%d:0] stages();" % (width - 1)]
    if stages:
        signals = ["ahb_reset_tb.dut.%s.%s" % (BLOCK_INSTANCE, name) for name, _, _ in reversed(stages)]
        lines.append("    return {%s};" % ", ".join(signals))
    else:
        lines.append("    return 1'b0;")
    lines += ["  endfunction", "",
              "  function automatic int held(input logic level, input logic [%d:0] levels);" % (width - 1),
              "    case ({level, levels})"]
    for (level, levels), count in sorted(resets["table"].items()):
        bits = "".join(str(bit) for bit in reversed(levels)) or "0"
        lines.append("      %d'b%d%s: return %d;" % (width + 1, level, bits, count))
    lines += ["      default: return -1;", "    endcase", "  endfunction", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Skew module
# ============================================================================

def skew_clocks(netlist, found):
    """The clock of each listed synchronizer."""
    clocks = {}
    for _, synchronizer, _, _, _ in SKEWS:
        stage = synchronizer.split(".", 1)[1] + ".first_stage"
        owners = [register for register in found if register.name == stage]
        ports = clock_ports(netlist, owners[0]) if owners else []
        if len(ports) != 1:
            raise CheckError("%s has no first stage on one clock in %s" % (synchronizer, BLOCK))
        clocks[synchronizer] = ports[0]
    return clocks


def write_skew(path, skews, clocks):
    """The module that holds and lets go each listed view by name."""
    def case(body, default):
        lines = ["    case (index)"]
        lines += ["      %d: %s" % (index, body(skew)) for index, skew in enumerate(skews)]
        return lines + ["      default: %s" % default, "    endcase"]

    def signal(name):
        return "ahb_reset_tb.dut." + name

    runs = [(index, late, RESETS.index(resets)) for index, skew in enumerate(skews)
            for late in skew[3] for resets in skew[4]]

    def table(name, values):
        lines = ["  function automatic int %s(input int run);" % name, "    case (run)"]
        lines += ["      %d: return %d;" % (run, value) for run, value in enumerate(values)]
        return lines + ["      default: return -1;", "    endcase", "  endfunction", ""]

    lines = ["// Written by tests/ahb_reset/ahb_reset.py from its list of skewed views", "",
             "module ahb_reset_skew;", "",
             "  function automatic int count();", "    return %d;" % len(skews), "  endfunction", "",
             "  function automatic int runs();", "    return %d;" % len(runs), "  endfunction", ""]
    lines += table("run_view", [run[0] for run in runs])
    lines += table("run_late", [run[1] for run in runs])
    lines += table("run_resets", [run[2] for run in runs])
    lines += ["  function automatic string name(input int index);"]
    lines += case(lambda skew: 'return "%s";' % skew[0], 'return "";')
    lines += ["  endfunction", "", "  function automatic string clock(input int index);"]
    lines += case(lambda skew: 'return "%s";' % clocks[skew[1]], 'return "";')
    lines += ["  endfunction", "", "  function automatic int event_of(input int index);"]
    lines += case(lambda skew: "return %d;" % EVENTS.index(skew[2]), "return -1;")
    lines += ["  endfunction", "", "  function automatic logic level(input int index);"]
    lines += case(lambda skew: "return %s;" % signal(skew[0]), "return 1'bx;")
    lines += ["  endfunction", "", "  function automatic logic stage(input int index);"]
    lines += case(lambda skew: "return %s;" % signal(skew[1] + ".first_stage"), "return 1'bx;")
    lines += ["  endfunction", "", "  task automatic hold(input int index, input logic value);"]
    lines += case(lambda skew: "if (value) force %s = 1'b1; else force %s = 1'b0;" % (signal(skew[0]),
                                                                                      signal(skew[0])), ";")
    lines += ["  endtask", "", "  task automatic free(input int index);"]
    lines += case(lambda skew: "release %s;" % signal(skew[0]), ";")
    lines += ["  endtask", "", "  task automatic wait_edge(input int index);"]
    lines += case(lambda skew: "@(posedge ahb_reset_tb.%s);" % clocks[skew[1]], ";")
    lines += ["  endtask", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Runs
# ============================================================================

def simulate(directory, sources, args, plusargs):
    os.makedirs(directory, exist_ok=True)
    listing = os.path.join(directory, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    command = shlex.split(args.sim.format(files=listing, top="ahb_reset_tb", threads=args.threads))
    command += clock_plusargs() + plusargs
    log = os.path.join(directory, "sim.log")
    crash = None
    try:
        step(command, log, args.timeout)
    except NetlistError as error:
        crash = str(error)
    output = open(log).read() if os.path.exists(log) else ""
    for line in output.splitlines():
        if line.startswith("AHB_RESET error") or "assertion failed" in line.lower():
            print("    " + line)
    verdict = re.search(r"^AHB_RESET (PASS|FAIL) (.*)$", output, re.M)
    if verdict is None:
        return False, "no verdict (%s, log %s)" % (crash or "no crash", log)
    if crash:
        return False, "%s, then %s" % (verdict.group(2), crash)
    return verdict.group(1) == "PASS", verdict.group(2)


def main():
    args = arguments()
    os.chdir(REPO)
    directory = os.path.abspath(args.build)
    os.makedirs(directory, exist_ok=True)
    subject = "RTL of bfd_top in %s" % args.rtl_dir if args.rtl_dir else "RTL of bfd_top"
    results = []
    try:
        if "{files}" not in args.sim or "{top}" not in args.sim:
            raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
        rtl = rtl_files(args.rtl_dir)
        for path in CELL_MODELS + MACRO_MODELS:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)

        netlist, found = block_netlist(rtl, os.path.join(directory, "block"))
        resets = block_resets(netlist, found)
        block = os.path.join(directory, "ahb_reset_block.sv")
        write_block(block, resets)
        print("  fabric reset: %d bits of %s, held while %s low" % (
            resets["total"], ", ".join(resets["registers"]) or "no register",
            " and ".join(["hresetn"] + ["%s.%s" % (BLOCK_INSTANCE, name) for name, _, _ in resets["stages"]])
            + (" are" if resets["stages"] else " is")))

        for name, plusargs in RUNS:
            folder = os.path.join(directory, name)
            os.makedirs(folder, exist_ok=True)
            skew = os.path.join(folder, "ahb_reset_skew.sv")
            if name == "skew":
                names = [view for view, _, _, _, _ in SKEWS] + [synchronizer + ".first_stage"
                                                                for _, synchronizer, _, _, _ in SKEWS]
                present = existing_wires(rtl, "bfd_top", names, folder)
                missing = [view for view in names if view not in present]
                if missing:
                    results.append((name, False, "listed view %s not in the design, so nothing was skewed"
                                    % ", ".join(missing)))
                    continue
                write_skew(skew, SKEWS, skew_clocks(netlist, found))
            else:
                write_skew(skew, [], {})
            passed, text = simulate(folder, CELL_MODELS + MACRO_MODELS + rtl + [skew, block, HARNESS], args,
                                    plusargs)
            if resets["problems"]:
                passed, text = False, "%s; %s" % (text, "; ".join(resets["problems"]))
            results.append((name, passed, text))
    except (NetlistError, ElaborationError, CheckError, OSError, KeyError, ValueError) as error:
        print("FAIL ahb_reset: %s" % error)
        return 1

    for name, passed, text in results:
        print("  %s: %s %s" % (name, "PASS" if passed else "FAIL", text))
    failed = [name for name, passed, _ in results if not passed]
    summary = "; ".join("%s %s" % (name, text) for name, _, text in results)
    if failed:
        print("FAIL ahb_reset: %s failed on %s (%s)" % (" and ".join(failed), subject, summary))
        return 1
    print("PASS ahb_reset: %s on %s, skewed views %s" % (summary, subject, ", ".join(view for view, *_ in SKEWS)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL ahb_reset: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
