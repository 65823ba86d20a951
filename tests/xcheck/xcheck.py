#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset check of the top RTL and partition netlist
# ============================================================================

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "designs/bfd_top.json"
PROBES = os.path.join(HERE, "xcheck_clock_pins.sv")
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS, NetlistError, rvt_copy  # noqa: E402
from simulate import clock_plusargs, run  # noqa: E402



def arguments():
    parser = argparse.ArgumentParser(description="No control output or macro clock pin is unknown after reset.")
    parser.add_argument("--level", choices=("bfd_top", "bfd_core"), required=True)
    parser.add_argument("--netlist", default="build/bfd_core/1_synth.v",
                        help="partition netlist, alone or inside --top-netlist")
    parser.add_argument("--top-netlist", help="run bfd_top on this netlist instead of its RTL")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--build", default="build/checks/xcheck")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def netlist_copy(directory, level, path):
    if not os.path.exists(path):
        raise NetlistError("no netlist " + path)
    copy = os.path.join(directory, level + "_" + os.path.basename(path))
    rvt_copy(path, copy)
    return copy


def sources(args, directory):
    if args.top_netlist and args.rtl_dir:
        raise NetlistError("--top-netlist and --rtl-dir both given")
    if args.level == "bfd_top" and args.top_netlist:
        files = CELL_MODELS + MACRO_MODELS + [netlist_copy(directory, "bfd_core", args.netlist),
                                              netlist_copy(directory, "bfd_top", args.top_netlist)]
        return (files + [PROBES, os.path.join(HERE, "xcheck_top_tb.sv")], "xcheck_top_tb",
                "%s and %s" % (args.top_netlist, args.netlist))
    if args.level == "bfd_top":
        with open(DESIGN) as handle:
            design = json.load(handle)
        rtl = design["files"]
        if args.rtl_dir:
            rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]
        # Wrappers in the RTL instantiate kit cells (the clock gate's ICG and
        # others), so the RTL run compiles every cell model too.
        files = CELL_MODELS + MACRO_MODELS + rtl
        return (files + [PROBES, os.path.join(HERE, "xcheck_top_tb.sv")], "xcheck_top_tb",
                "RTL of bfd_top in %s" % args.rtl_dir if args.rtl_dir else "RTL of bfd_top")
    copy = netlist_copy(directory, "bfd_core", args.netlist)
    files = CELL_MODELS + MACRO_MODELS + [copy, PROBES, os.path.join(HERE, "xcheck_core_tb.sv")]
    return files, "xcheck_core_tb", args.netlist


def main():
    args = arguments()
    folder = args.level + ("_netlist" if args.level == "bfd_top" and args.top_netlist else "")
    directory = os.path.abspath(os.path.join(args.build, folder))
    os.makedirs(directory, exist_ok=True)
    try:
        files, top, subject = sources(args, directory)
        for path in files:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)
        output = run(directory, files, top, args.sim, threads=args.threads, timeout=args.timeout,
                     plusargs=clock_plusargs())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL xcheck %s: %s" % (args.level, error))
        return 1

    for line in output.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    verdict = re.search(r"^XCHECK (PASS|FAIL) (.*)$", output, re.M)
    if verdict is None:
        print("FAIL xcheck %s: the harness gave no verdict (log %s/sim.log)" % (args.level, directory))
        return 1
    if verdict.group(1) != "PASS":
        print("FAIL xcheck %s: %s on %s" % (args.level, verdict.group(2), subject))
        return 1
    print("PASS xcheck %s: no control output or macro clock pin unknown after reset, %s on %s (four states)" % (
        args.level, verdict.group(2), subject))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL xcheck: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
