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
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS, NetlistError, rvt_copy  # noqa: E402
from simulate import run  # noqa: E402



def arguments():
    parser = argparse.ArgumentParser(description="No control output is unknown after reset.")
    parser.add_argument("--level", choices=("bfd_top", "bfd_core"), required=True)
    parser.add_argument("--netlist", default="build/bfd_core/1_synth.v", help="partition netlist (bfd_core only)")
    parser.add_argument("--build", default="build/checks/xcheck")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def sources(args, directory):
    if args.level == "bfd_top":
        with open("designs/bfd_top.json") as handle:
            design = json.load(handle)
        # Wrappers in the RTL instantiate kit cells (the clock gate's ICG and
        # others), so the RTL run compiles every cell model too.
        files = CELL_MODELS + MACRO_MODELS + design["files"]
        return files + [os.path.join(HERE, "xcheck_top_tb.sv")], "xcheck_top_tb", "RTL of bfd_top"
    if not os.path.exists(args.netlist):
        raise NetlistError("no netlist " + args.netlist)
    copy = os.path.join(directory, "bfd_core_" + os.path.basename(args.netlist))
    rvt_copy(args.netlist, copy)
    files = CELL_MODELS + MACRO_MODELS + [copy, os.path.join(HERE, "xcheck_core_tb.sv")]
    return files, "xcheck_core_tb", args.netlist


def main():
    args = arguments()
    directory = os.path.abspath(os.path.join(args.build, args.level))
    os.makedirs(directory, exist_ok=True)
    try:
        files, top, subject = sources(args, directory)
        for path in files:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)
        output = run(directory, files, top, args.sim, threads=args.threads, timeout=args.timeout)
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
    print("PASS xcheck %s: no control output unknown after reset, %s on %s (four states)" % (
        args.level, verdict.group(2), subject))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL xcheck: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
