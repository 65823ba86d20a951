#!/usr/bin/env python3
# ============================================================================
# reset_values.py : register values after each reset against the tables
# ============================================================================

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "designs/bfd_top.json"
HARNESS = os.path.join(HERE, "reset_values_tb.sv")
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS, NetlistError  # noqa: E402
from simulate import clock_plusargs, run  # noqa: E402
from tables import TableError, internal_registers, register_map  # noqa: E402

# One fault for each of MBIST_FAIL0 to MBIST_FAIL2 (fail bits 9, 62 and 66),
# in words that the function leaves unused
FAULTS = ["u_core1.u_dec0,127,9,stuck1", "u_core6.u_weak2,113,20,stuck0", "u_core7.u_hard0,100,5,stuck1"]

ROUNDS = ["both resets from power-up", "hresetn alone", "core_rst_n alone", "both resets",
          "hresetn in a core read"]


def arguments():
    parser = argparse.ArgumentParser(description="Every register after each reset against the specification's tables.")
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the top's RTL files")
    parser.add_argument("--interface", default="doc/interface.rst", help="document with the register map")
    parser.add_argument("--specification", default="doc/specification.rst",
                        help="document with the table of state registers")
    parser.add_argument("--build", default="build/checks/reset_values")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


# ============================================================================
# Generated sources
# ============================================================================

def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def write_table(path, registers, internals, sources):
    lines = ["// Written by tests/reset_values/reset_values.py from %s" % " and ".join(sources), "",
             "package reset_table_pkg;", "",
             "  localparam int REGISTERS = %d;" % len(registers),
             "  localparam string       REGISTER_NAME     [REGISTERS] = %s;" % sv_list(
                 '"%s"' % register.name for register in registers),
             "  localparam logic [11:0] REGISTER_ADDRESS  [REGISTERS] = %s;" % sv_list(
                 "12'h%03X" % register.address for register in registers),
             "  localparam logic [31:0] REGISTER_RESET    [REGISTERS] = %s;" % sv_list(
                 "32'h%08X" % register.reset for register in registers),
             "  localparam logic [31:0] REGISTER_WRITABLE [REGISTERS] = %s;" % sv_list(
                 "32'h%08X" % register.writable for register in registers),
             "  localparam bit          REGISTER_CORE     [REGISTERS] = %s;" % sv_list(
                 "1'b%d" % (register.domain == "core") for register in registers),
             "  localparam bit          REGISTER_FIXED    [REGISTERS] = %s;" % sv_list(
                 "1'b%d" % register.fixed for register in registers), "",
             "  localparam int INTERNALS = %d;" % len(internals),
             "  localparam string       INTERNAL_NAME  [INTERNALS] = %s;" % sv_list(
                 '"%s"' % internal.path for internal in internals),
             "  localparam logic [31:0] INTERNAL_RESET [INTERNALS] = %s;" % sv_list(
                 "32'h%08X" % (internal.reset or 0) for internal in internals),
             "  localparam bit          INTERNAL_KEPT  [INTERNALS] = %s;" % sv_list(
                 "1'b%d" % (internal.reset is None) for internal in internals),
             "  localparam int          INTERNAL_BITS  [INTERNALS] = %s;" % sv_list(
                 "%d" % internal.bits for internal in internals),
             "  localparam bit          INTERNAL_CORE  [INTERNALS] = %s;" % sv_list(
                 "1'b%d" % (internal.domain == "core") for internal in internals), "",
             "endpackage", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_probe(path, internals, source):
    lines = ["// Written by tests/reset_values/reset_values.py from %s" % source, "",
             "module reset_values_probe (",
             "  output logic [reset_table_pkg::INTERNALS-1:0][31:0] value,",
             "  output logic [reset_table_pkg::INTERNALS-1:0][15:0] bits",
             ");", ""]
    for index, internal in enumerate(internals):
        name = "reset_values_tb.dut." + internal.path
        lines.append("  assign value[%d] = 32'(%s);" % (index, name))
        lines.append("  assign bits[%d]  = 16'($bits(%s));" % (index, name))
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def rtl_files(rtl_dir):
    with open(DESIGN) as handle:
        design = json.load(handle)
    files = [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]]
    for path in files:
        if not os.path.exists(path):
            raise NetlistError("missing RTL file %s" % path)
    return files


# ============================================================================
# Run
# ============================================================================

def main():
    args = arguments()
    directory = os.path.abspath(args.build)
    os.makedirs(directory, exist_ok=True)
    try:
        registers = register_map(args.interface)
        internals = internal_registers(args.specification)
        table = os.path.join(directory, "reset_table_pkg.sv")
        probe = os.path.join(directory, "reset_values_probe.sv")
        write_table(table, registers, internals, [args.interface, args.specification])
        write_probe(probe, internals, args.specification)

        # The RTL's wrappers instantiate kit cells, so the cell models come too
        files = CELL_MODELS + MACRO_MODELS + rtl_files(args.rtl_dir) + [table, probe, HARNESS]
        plusargs = clock_plusargs() + ["+fault%d=%s" % (index, fault) for index, fault in enumerate(FAULTS)]
        output = run(directory, files, "reset_values_tb", args.sim, threads=args.threads, timeout=args.timeout,
                     plusargs=plusargs)
    except (TableError, NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL reset_values: %s" % error)
        return 1

    for line in output.splitlines():
        if line.startswith("RESET"):
            print("  " + line)
    verdict = re.search(r"^RESET (PASS|FAIL) (.*)$", output, re.M)
    if verdict is None:
        print("FAIL reset_values: the harness gave no verdict (log %s/sim.log)" % directory)
        return 1
    if verdict.group(1) != "PASS":
        print("FAIL reset_values: %s on RTL in %s (four states)" % (verdict.group(2), args.rtl_dir))
        return 1

    # Every round must have judged every register of both tables
    seen = re.findall(r"^RESET round (.+): (\d+) registers, (\d+) state registers and (\d+) unmapped addresses$",
                      output, re.M)
    expected = [(name, str(len(registers)), str(len(internals))) for name in ROUNDS]
    if [entry[:3] for entry in seen] != expected or int(seen[0][3]) + len(registers) != 1024:
        print("FAIL reset_values: the harness judged %s, not %d registers and %d state registers in each of %s, "
              "and every other address once" % (seen, len(registers), len(internals), ", ".join(ROUNDS)))
        return 1
    print("PASS reset_values: %d registers of the map and %d state registers at their table values after %d resets, "
          "kept through the other domain's reset, %s unmapped addresses refused, %s, on RTL in %s (four states)" % (
              len(registers), len(internals), len(ROUNDS), seen[0][3], verdict.group(2), args.rtl_dir))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL reset_values: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
