#!/usr/bin/env python3
# ============================================================================
# extra_bench.py : every run of the top's extra benches on the RTL
# ============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS  # noqa: E402

PASS_LINE = "BENCH PASS"
FAIL_WORD = "BENCH FAIL"


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Runs every plusargs entry of the [[extra_bench]] tables of a "
                                                 "sign-off configuration on the design's RTL with the simulator.")
    parser.add_argument("--config", default="signoff/bfd_top.toml", help="sign-off configuration of the top")
    parser.add_argument("--cases", help="case folder for the benches instead of tests/cases, passed as +cases=")
    parser.add_argument("--build", default="build/checks/extra_bench")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    return parser.parse_args()


# ============================================================================
# Benches and runs
# ============================================================================

def benches(config_path):
    """Design sources, first clock period and the extra benches of a configuration."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("extra_bench", [])
    if not entries:
        raise CheckError("%s has no [[extra_bench]] table, so there is nothing to run" % config_path)
    with open(config["design"]) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    for entry in entries:
        for key in ("top", "files", "plusargs"):
            if not entry.get(key):
                raise CheckError("an [[extra_bench]] table of %s has no %s" % (config_path, key))
        if entry.get("timescale", "1ns/1ps") != "1ns/1ps":
            raise CheckError("extra bench %s asks for timescale %s, which the file list cannot set"
                             % (entry["top"], entry["timescale"]))
    sources = list(CELL_MODELS) + MACRO_MODELS + design["files"]
    for path in sources:
        if not os.path.exists(path):
            raise CheckError("missing source %s" % path)
    return sources, period, entries


def file_list(directory, sources, entry):
    for path in entry["files"]:
        if not os.path.exists(path):
            raise CheckError("missing bench file %s" % path)
    lines = ["+incdir+" + os.path.abspath(path) for path in entry.get("inc", [])]
    lines += ["+define+" + define for define in entry.get("defines", [])]
    lines += [os.path.abspath(path) for path in sources + entry["files"]]
    listing = os.path.join(directory, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return listing


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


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


def simulate(args, directory, listing, top, plusargs, period):
    command = shlex.split(args.sim.format(files=listing, top=top, threads=args.threads))
    command += shlex.split(plusargs)
    if args.cases:
        command.append("+cases=" + args.cases)
    command.append("+period_ns=%g" % period)
    log = os.path.join(directory, run_name(plusargs).replace("/", "_") + ".log")
    started = time.perf_counter()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=REPO)
        except subprocess.TimeoutExpired:
            return "timed out after %d s" % args.timeout, log, time.perf_counter() - started
        except FileNotFoundError:
            return "%s not found" % command[0], log, time.perf_counter() - started
    with open(log) as handle:
        reason = judge(result.returncode, handle.read())
    return reason, log, time.perf_counter() - started


def main():
    args = arguments()
    os.chdir(REPO)
    try:
        if "{files}" not in args.sim or "{top}" not in args.sim:
            raise CheckError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
        sources, period, entries = benches(args.config)
        failures = []
        total = 0
        for entry in entries:
            directory = os.path.abspath(os.path.join(args.build, entry["top"]))
            os.makedirs(directory, exist_ok=True)
            listing = file_list(directory, sources, entry)
            for plusargs in entry["plusargs"]:
                total += 1
                reason, log, seconds = simulate(args, directory, listing, entry["top"], plusargs, period)
                name = "%s %s" % (entry["top"], run_name(plusargs))
                if reason is None:
                    print("  pass %s (%.1f s)" % (name, seconds))
                else:
                    print("  FAIL %s: %s (log %s)" % (name, reason, log))
                    failures.append(name)
    except (CheckError, OSError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print("FAIL extra_bench: %s" % error)
        return 1

    subject = "the RTL of %s" % args.config + (" with cases from %s" % args.cases if args.cases else "")
    if failures:
        print("FAIL extra_bench: %d of %d runs failed on %s: %s" % (len(failures), total, subject, ", ".join(failures)))
        return 1
    print("PASS extra_bench: %d of %d runs passed on %s" % (total, total, subject))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL extra_bench: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
