#!/usr/bin/env python3
# ============================================================================
# mbist_gate.py : full MBIST run on the netlists of both levels
# ============================================================================

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "designs/bfd_top.json"
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS, NetlistError, latest_netlist, rvt_copy  # noqa: E402
from simulate import run  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="MBIST of all 72 macros over AHB on gate-level netlists.")
    parser.add_argument("--top-netlist", help="default: the top's latest stage")
    parser.add_argument("--core-netlist", help="default: the partition's latest stage")
    parser.add_argument("--rtl", action="store_true", help="run the harness on the RTL instead")
    parser.add_argument("--macro-model", action="append", default=[],
                        help="model that stands in for the kit macro model of the same file name")
    parser.add_argument("--build", default="build/checks/mbist_gate")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500)
    return parser.parse_args()


def macro_models(args):
    models = list(MACRO_MODELS)
    for path in args.macro_model:
        names = [os.path.basename(model) for model in models]
        if os.path.basename(path) not in names:
            raise NetlistError("%s stands in for no macro model" % path)
        models[names.index(os.path.basename(path))] = path
    return models


def sources(args, directory):
    harness = os.path.join(HERE, "mbist_gate_tb.sv")
    models = macro_models(args)
    if args.rtl:
        with open(DESIGN) as handle:
            design = json.load(handle)
        return list(CELL_MODELS) + models + design["files"] + [harness], "RTL"
    top_path = args.top_netlist or latest_netlist("build/bfd_top")
    core_path = args.core_netlist or latest_netlist("build/bfd_core")
    files = list(CELL_MODELS) + models
    for level, path in (("bfd_core", core_path), ("bfd_top", top_path)):
        if path is None or not os.path.exists(path):
            raise NetlistError("no netlist of %s (%s)" % (level, path))
        copy = os.path.join(directory, level + "_" + os.path.basename(path))
        rvt_copy(path, copy)
        files.append(copy)
    return files + [harness], "%s and %s" % (top_path, core_path)


def main():
    args = arguments()
    directory = os.path.abspath(os.path.join(args.build, "rtl" if args.rtl else "netlist"))
    os.makedirs(directory, exist_ok=True)
    try:
        files, subject = sources(args, directory)
        output = run(directory, files, "mbist_gate_tb", args.sim, args.threads, args.timeout)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL mbist_gate: %s" % error)
        return 1

    for line in output.splitlines():
        if line.startswith("MBIST"):
            print(line)
    verdict = re.search(r"^MBIST (PASS|FAIL) (.*)$", output, re.M)
    if verdict is None:
        print("FAIL mbist_gate: the harness gave no verdict (log %s/sim.log)" % directory)
        return 1
    if verdict.group(1) != "PASS":
        print("FAIL mbist_gate: %s on %s (four states)" % (verdict.group(2), subject))
        return 1
    print("PASS mbist_gate: 72 macros pass in %s on %s (four states)" % (verdict.group(2), subject))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL mbist_gate: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
