#!/usr/bin/env python3
# ============================================================================
# mutant_bench.py : surviving mutants against the bench with assertions
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
DESIGN = "designs/bfd_top.json"
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS, NetlistError  # noqa: E402
from simulate import core_period_ns  # noqa: E402

PASS_LINE = "BENCH PASS"
FAIL_WORD = "BENCH FAIL"

# ============================================================================
# Mutants
# ============================================================================

# Sign-off's mutants check reads the RTL without its assertions, so a mutant
# that only an assertion catches survives there. Each mutant is a text
# change to one module, made in the drawn instance alone: the module and
# every module above it up to bfd_top get a renamed copy for that path. The
# run must fail on an assertion of that module in the drawn instance.
MUTANTS = [
    {"name": "weak1_ce_stuck",
     "drawn": "u_weak1.ce_q stuck at 1",
     "instance": "u_core0.u_weak1",
     "changes": [("ram_1p_128x64.sv", "(collar_write | collar_read) : ce_q;", "(collar_write | collar_read) : 1'b1;")],
     "run": "workload"},
    {"name": "hard1_gate_reset",
     "drawn": "reset value of u_core7.u_hard1.clk_enable_q stuck at 1",
     "instance": "u_core7.u_hard1",
     "changes": [("ram_1p_128x64.sv", "      clk_enable_q <= 1'b0;", "      clk_enable_q <= 1'b1;")],
     "run": "workload"},
    {"name": "hard2_gate_collar",
     "drawn": "'bist.write | bist.read' stuck at 1 in u_core0.u_hard2.clk_enable_q",
     "instance": "u_core0.u_hard2",
     "changes": [("ram_1p_128x64.sv", "bist.active ? (bist.write | bist.read) : ce;", "bist.active ? 1'b1 : ce;")],
     "run": "mbist"},
]


def arguments():
    parser = argparse.ArgumentParser(description="Applies each listed mutant to a copy of the top's RTL and runs "
                                                 "its bench run with the RTL's assertions, which must fail, after "
                                                 "the same run on the unchanged copy has passed.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--mutant", action="append", default=[], help="run only these mutants of the list")
    parser.add_argument("--more", help="JSON file with a list of further mutants in the list's form")
    parser.add_argument("--build", default="build/checks/mutant_bench")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    return parser.parse_args()


# ============================================================================
# RTL copies
# ============================================================================

def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def rename_module(text, module, name):
    header = re.compile(r"^module\s+%s\b" % module, re.M)
    if len(header.findall(text)) != 1:
        raise NetlistError("module %s is not declared once in its file" % module)
    return header.sub("module " + name, text)


def rtl_copy(folder, files, mutant=None):
    """The design's files in a folder of their own, with at most one mutant.
    Each module sits in a file of its own name."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for path in files:
        target = os.path.join(folder, os.path.basename(path))
        shutil.copy(path, target)
        copies.append(target)
    if mutant is None:
        return copies

    # Walk the instance path down from bfd_top, renaming every module on it
    parent = os.path.join(folder, "bfd_top.sv")
    for instance in mutant["instance"].split("."):
        text = read(parent)
        found = re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?%s\s*\(" % re.escape(instance), text, re.M | re.S)
        if len(found) != 1:
            raise NetlistError("%s: instance %s not found once" % (os.path.basename(parent), instance))
        module = found[0]
        source = os.path.join(folder, module + ".sv")
        if not os.path.exists(source):
            raise NetlistError("no file %s.sv for the module of %s" % (module, instance))
        name = module + "_mutant"
        text = re.sub(r"^(\s*)%s(\s+(?:#\(.*?\)\s*)?%s\s*\()" % (module, re.escape(instance)),
                      r"\g<1>%s\g<2>" % name, text, count=1, flags=re.M | re.S)
        write(parent, text)
        parent = os.path.join(folder, name + ".sv")
        write(parent, rename_module(read(source), module, name))
        copies.append(parent)

    # The change itself, in the renamed copy of its module
    for file_name, old, new in mutant["changes"]:
        target = os.path.join(folder, file_name.replace(".sv", "_mutant.sv"))
        if target != parent:
            raise NetlistError("%s changes %s, which is not the module of %s"
                               % (mutant["name"], file_name, mutant["instance"]))
        text = read(target)
        if text.count(old) != 1:
            raise NetlistError("%s: a change of %s does not match exactly once" % (file_name, mutant["name"]))
        write(target, text.replace(old, new))
    return copies


# ============================================================================
# Runs
# ============================================================================

def bench_run(design, name):
    """The plusargs of the bench's run that starts with +test=NAME."""
    for plusargs in design["bench"]["plusargs"]:
        if shlex.split(plusargs)[0] == "+test=" + name:
            return plusargs
    raise NetlistError("the bench has no run +test=%s" % name)


def judge(returncode, output):
    """Reason why a run failed, or None when it passed."""
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if any(line.startswith(FAIL_WORD) for line in lines):
        return next(line for line in lines if line.startswith(FAIL_WORD))
    if returncode != 0:
        return "the simulator exited %d" % returncode
    if not lines or lines[-1] != PASS_LINE:
        return "the run did not end with %s" % PASS_LINE
    return None


def simulate(args, folder, sources, plusargs, period):
    listing = os.path.join(folder, "files.f")
    write(listing, "\n".join(os.path.abspath(path) for path in sources) + "\n")
    command = shlex.split(args.sim.format(files=listing, top="bfd_tb", threads=args.threads))
    command += shlex.split(plusargs) + ["+period_ns=%g" % period]
    log = os.path.join(folder, "sim.log")
    started = time.perf_counter()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=REPO)
            reason = None
        except subprocess.TimeoutExpired:
            reason = "timed out after %d s" % args.timeout
        except FileNotFoundError:
            raise NetlistError("%s not found" % command[0])
    output = read(log)
    if reason is None:
        reason = judge(result.returncode, output)
    return reason, output, log, time.perf_counter() - started


def failed_assertion(output, mutant):
    """The first report of a failed assertion in the changed module's file
    and the drawn instance, read with the line after it, or None."""
    lines = output.splitlines()
    module_file = mutant["changes"][0][0].replace(".sv", "_mutant.sv")
    scope = re.compile(r"\bdut\.%s\b" % re.escape(mutant["instance"]))
    for number, line in enumerate(lines):
        if not re.search(r"assertion", line, re.I) or module_file not in line:
            continue
        context = " ".join(part.strip() for part in lines[number:number + 2])
        if scope.search(context):
            return re.sub(r"\s+", " ", context)[:200]
    return None


def main():
    args = arguments()
    os.chdir(REPO)
    build = os.path.abspath(args.build)
    subject = "RTL of bfd_top in %s" % args.rtl_dir if args.rtl_dir else "RTL of bfd_top"
    try:
        if "{files}" not in args.sim or "{top}" not in args.sim:
            raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
        design = json.loads(read(DESIGN))
        period = core_period_ns()
        rtl = design["files"]
        if args.rtl_dir:
            rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]
        bench = [path for path in design["bench"]["files"] if path.startswith("tb/")]
        for path in CELL_MODELS + MACRO_MODELS + rtl + bench:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)

        unknown = set(args.mutant) - {mutant["name"] for mutant in MUTANTS}
        if unknown:
            raise NetlistError("no mutant named %s" % " ".join(sorted(unknown)))
        mutants = [mutant for mutant in MUTANTS if not args.mutant or mutant["name"] in args.mutant]
        if args.more:
            mutants += json.loads(read(args.more))
        if not mutants:
            raise NetlistError("no mutant to run")
        for mutant in mutants:
            for key in ("name", "drawn", "instance", "changes", "run"):
                if key not in mutant:
                    raise NetlistError("a mutant has no %s" % key)

        # The unchanged copy passes every run that a mutant uses
        problems = []
        for run in sorted({mutant["run"] for mutant in mutants}):
            folder = os.path.join(build, "unchanged_" + run)
            sources = CELL_MODELS + MACRO_MODELS + rtl_copy(os.path.join(folder, "rtl"), rtl) + bench
            reason, output, log, seconds = simulate(args, folder, sources, bench_run(design, run), period)
            if reason is None:
                print("  pass unchanged RTL, test=%s (%.0f s)" % (run, seconds))
            else:
                print("  FAIL unchanged RTL, test=%s: %s (log %s)" % (run, reason, log))
                problems.append("the unchanged RTL failed test=%s" % run)

        caught = 0
        for mutant in mutants:
            folder = os.path.join(build, mutant["name"])
            copies = rtl_copy(os.path.join(folder, "rtl"), rtl, mutant)
            sources = CELL_MODELS + MACRO_MODELS + copies + bench
            reason, output, log, seconds = simulate(args, folder, sources, bench_run(design, mutant["run"]), period)
            label = "%s (%s)" % (mutant["name"], mutant["drawn"])
            if reason is None:
                print("  FAIL %s: passed test=%s (log %s)" % (label, mutant["run"], log))
                problems.append("%s passed test=%s" % (mutant["drawn"], mutant["run"]))
            elif failed_assertion(output, mutant) is None:
                print("  FAIL %s: test=%s failed, but on no assertion of the mutant in %s: %s (log %s)"
                      % (label, mutant["run"], mutant["instance"], reason, log))
                problems.append("%s failed test=%s otherwise" % (mutant["drawn"], mutant["run"]))
            else:
                caught += 1
                print("  caught %s: test=%s, %s (%.0f s)"
                      % (label, mutant["run"], failed_assertion(output, mutant), seconds))
    except (NetlistError, OSError, KeyError, IndexError, ValueError, TypeError) as error:
        print("FAIL mutant_bench: %s" % error)
        return 1

    if problems:
        print("FAIL mutant_bench: %s, on %s" % ("; ".join(problems), subject))
        return 1
    print("PASS mutant_bench: %d of %d mutants caught with the RTL's assertions, the unchanged copy passing, "
          "on %s at %g ns" % (caught, len(mutants), subject, period))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL mutant_bench: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
