#!/usr/bin/env python3
# ============================================================================
# mbist_gate.py : full MBIST runs on the netlists of both levels
# ============================================================================

import argparse
import json
import os
import re
import shlex
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "designs/bfd_top.json"
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS, NetlistError, latest_netlist, rvt_copy  # noqa: E402
from simulate import clock_plusargs, step  # noqa: E402

MACROS = ["u_dec0", "u_dec1", "u_dec2", "u_hard0", "u_hard1", "u_hard2", "u_weak0", "u_weak1", "u_weak2"]

# Faults in words 96 to 127, which MBIST tests and the function leaves unused.
# The bridge differs from the others only under the checkerboard background.
RUNS = {
    "clean": {"faults": [], "hold": None},
    "faults": {"faults": ["u_core1.u_dec0,127,9,stuck1",
                          "u_core3.u_hard1,96,40,stuck0",
                          "u_core6.u_weak2,113,20,bridge"],
               "hold": None},
    "timeout": {"faults": ["u_core2.u_dec1,100,63,stuck0"], "hold": 6},
}


def arguments():
    parser = argparse.ArgumentParser(description="MBIST of all 72 macros over AHB on gate-level netlists.")
    parser.add_argument("--top-netlist", help="default: the top's latest stage")
    parser.add_argument("--core-netlist", help="default: the partition's latest stage")
    parser.add_argument("--rtl", action="store_true", help="run the harness on the RTL instead")
    parser.add_argument("--runs", nargs="+", choices=sorted(RUNS), default=["clean", "faults", "timeout"])
    parser.add_argument("--flip-expected", type=int, action="append", default=[],
                        help="invert this bit of every run's expected fail bits")
    parser.add_argument("--macro-model", action="append", default=[],
                        help="model that stands in for the kit macro model of the same file name")
    parser.add_argument("--build", default="build/checks/mbist_gate")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500)
    return parser.parse_args()


def fail_bit(fault):
    match = re.match(r"u_core([0-7])\.(u_(?:dec|hard|weak)[0-2]),", fault)
    if match is None:
        raise ValueError("fault %s names no macro" % fault)
    return 9 * int(match.group(1)) + MACROS.index(match.group(2))


def expectation(run, flips):
    bits = 0
    for fault in run["faults"]:
        bits |= 1 << fail_bit(fault)
    if run["hold"] is not None:
        bits |= 0x1FF << (9 * run["hold"])
    for bit in flips:
        bits ^= 1 << bit
    return bits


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


def simulate(args, directory, files, plusargs):
    """Compile and run the harness with the run's plusargs, and return its output."""
    listing = os.path.join(directory, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    if "{files}" not in args.sim or "{top}" not in args.sim:
        raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
    command = shlex.split(args.sim.format(files=listing, top="mbist_gate_tb", threads=args.threads))
    command += clock_plusargs() + plusargs
    log = os.path.join(directory, "sim.log")
    step(command, log, args.timeout)
    with open(log) as handle:
        return handle.read()


def one_run(args, name, root):
    run = RUNS[name]
    expected = expectation(run, args.flip_expected)
    plusargs = ["+fault%d=%s" % (index, fault) for index, fault in enumerate(run["faults"])]
    plusargs.append("+expect_fail=%018x" % expected)
    if run["hold"] is not None:
        plusargs.append("+mbist_hold=%d" % run["hold"])
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    files, subject = sources(args, directory)
    output = simulate(args, directory, files, plusargs)

    for line in output.splitlines():
        if line.startswith("MBIST"):
            print("  %s: %s" % (name, line))
    verdict = re.search(r"^MBIST (PASS|FAIL) (.*)$", output, re.M)
    if verdict is None:
        return False, "%s gave no verdict (log %s/sim.log)" % (name, directory), subject
    return verdict.group(1) == "PASS", "%s %s, expected %018x" % (name, verdict.group(2), expected), subject


def main():
    args = arguments()
    root = os.path.abspath(os.path.join(args.build, "rtl" if args.rtl else "netlist"))
    results = []
    subject = ""
    try:
        for name in args.runs:
            passed, text, subject = one_run(args, name, root)
            results.append((passed, text))
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL mbist_gate: %s" % error)
        return 1

    summary = "; ".join(text for _, text in results)
    if not all(passed for passed, _ in results):
        print("FAIL mbist_gate: %s on %s (four states)" % (summary, subject))
        return 1
    print("PASS mbist_gate: 72 macros as expected in %s on %s (four states)" % (summary, subject))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL mbist_gate: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
