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
from simulate import clock_plusargs, step  # noqa: E402

# Reset sources on hclk that release the slave and its handshake, as outputs
# of their synchronizers below bfd_top. The skew run holds each in turn one
# hclk edge longer than the others, as two synchronizers of one release can
# resolve on different edges. A name that the RTL does not hold fails the run.
SKEW_SOURCES = [
    "u_regs.u_fabric_reset_sync.rst_n_out",
    "u_regs.u_fabric_handshake_reset_sync.rst_n_out",
]

RUNS = [("runs", []), ("skew", ["+skew"])]


def arguments():
    parser = argparse.ArgumentParser(description="Fabric and core register transfers taken at the first hclk edge "
                                                 "after hresetn rises, behind a bus multiplexer, on the top's RTL.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--skew-source", action="append",
                        help="reset source to skew, in place of the list in this script (repeatable)")
    parser.add_argument("--build", default="build/checks/ahb_reset")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


# ============================================================================
# Skew module
# ============================================================================

def write_skew(path, sources):
    """The module that holds and releases each listed source by name."""
    def case(body, default):
        lines = ["    case (index)"]
        lines += ["      %d: %s" % (index, body(source)) for index, source in enumerate(sources)]
        return lines + ["      default: %s" % default, "    endcase"]

    def signal(source):
        return "ahb_reset_tb.dut." + source

    lines = ["// Written by tests/ahb_reset/ahb_reset.py from its list of reset sources", "",
             "module ahb_reset_skew;", "",
             "  function automatic int count();", "    return %d;" % len(sources), "  endfunction", "",
             "  function automatic string name(input int index);"]
    lines += case(lambda source: 'return "%s";' % source, 'return "";')
    lines += ["  endfunction", "", "  function automatic logic level(input int index);"]
    lines += case(lambda source: "return %s;" % signal(source), "return 1'bx;")
    lines += ["  endfunction", "", "  task automatic hold(input int index);"]
    lines += case(lambda source: "force %s = 1'b0;" % signal(source), ";")
    lines += ["  endtask", "", "  task automatic free(input int index);"]
    lines += case(lambda source: "release %s;" % signal(source), ";")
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
    sources = args.skew_source or SKEW_SOURCES
    results = []
    try:
        if "{files}" not in args.sim or "{top}" not in args.sim:
            raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
        rtl = rtl_files(args.rtl_dir)
        for path in CELL_MODELS + MACRO_MODELS:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)

        for name, plusargs in RUNS:
            folder = os.path.join(directory, name)
            os.makedirs(folder, exist_ok=True)
            skew = os.path.join(folder, "ahb_reset_skew.sv")
            if name == "skew":
                if len(sources) < 2:
                    results.append((name, False, "%d reset source listed, so nothing was skewed" % len(sources)))
                    continue
                found = existing_wires(rtl, "bfd_top", sources, folder)
                missing = [source for source in sources if source not in found]
                if missing:
                    results.append((name, False, "listed reset source %s not in the design, so nothing was skewed"
                                    % ", ".join(missing)))
                    continue
                write_skew(skew, sources)
            else:
                write_skew(skew, [])
            passed, text = simulate(folder, CELL_MODELS + MACRO_MODELS + rtl + [skew, HARNESS], args, plusargs)
            results.append((name, passed, text))
    except (NetlistError, ElaborationError, OSError, KeyError, ValueError) as error:
        print("FAIL ahb_reset: %s" % error)
        return 1

    for name, passed, text in results:
        print("  %s: %s %s" % (name, "PASS" if passed else "FAIL", text))
    failed = [name for name, passed, _ in results if not passed]
    summary = "; ".join("%s %s" % (name, text) for name, _, text in results)
    if failed:
        print("FAIL ahb_reset: %s failed on %s (%s)" % (" and ".join(failed), subject, summary))
        return 1
    print("PASS ahb_reset: %s on %s, skewed sources %s" % (summary, subject, ", ".join(sources)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL ahb_reset: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
