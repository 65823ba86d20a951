#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of both levels, every mode and corner
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "flat_timing.tcl")

# A constraint whose object list came back empty
UNMATCHED = re.compile(r"^\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")
TOOL_ERROR = re.compile(r"^\[ERROR [A-Z]+-\d+\].*$", re.M)
GAP_COUNT = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.\s*$", re.M)
NUMBER_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_failing", "hold_failing", "copies")


def arguments():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat in every mode and corner.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--no-top-parasitics", action="store_true",
                        help="development run: top nets without parasitics")
    parser.add_argument("--core-netlist", required=True)
    parser.add_argument("--core-spef", required=True)
    parser.add_argument("--top", default="bfd_top")
    parser.add_argument("--partition", default="bfd_core")
    parser.add_argument("--copies", type=int, default=8, help="partition instances the top must hold")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode (default constraints/TOP.MODE.sdc)")
    parser.add_argument("--pnr", default=os.environ.get("PNR_RUN", ""), help="timing tool command")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", default="build/checks/flat_timing")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


# ============================================================================
# Inputs
# ============================================================================

def inputs(args):
    problems = []
    files = [args.top_netlist, args.core_netlist, args.core_spef]
    if args.no_top_parasitics:
        if args.top_spef:
            problems.append("--top-spef and --no-top-parasitics both given")
    elif not args.top_spef:
        problems.append("no top SPEF given (--no-top-parasitics is for development runs only)")
    else:
        files.append(args.top_spef)
    sdc = {mode: "constraints/%s.%s.sdc" % (args.top, mode) for mode in args.modes}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        sdc[mode] = path
    files += [sdc[mode] for mode in args.modes]
    for path in files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append("%s is missing or empty" % path)
    for corner in args.corners:
        if not os.environ.get("LIBS_" + corner):
            problems.append("LIBS_%s is not set (run through make)" % corner)
    if not args.pnr:
        problems.append("no timing tool command (set PNR_RUN or --pnr)")
    copies = []
    if os.path.isfile(args.top_netlist):
        text = open(args.top_netlist).read()
        copies = re.findall(r"^\s*%s\s+(\S+)\s*\(" % re.escape(args.partition), text, re.M)
        if len(copies) != args.copies:
            problems.append("%s holds %d instances of %s, expected %d" % (
                args.top_netlist, len(copies), args.partition, args.copies))
    return sdc, copies, problems


# ============================================================================
# One session a mode and corner
# ============================================================================

def run_session(args, sdc, copies, mode, corner):
    directory = os.path.abspath(args.build)
    name = "%s_%s" % (mode, corner)
    log = os.path.join(directory, name + ".log")
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc[mode],
                       FLAT_REPORT_DIR=directory, FLAT_TOP=args.top,
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_CORE_NETLIST=args.core_netlist,
                       FLAT_TOP_SPEF="" if args.no_top_parasitics else args.top_spef,
                       FLAT_CORE_SPEF=args.core_spef, FLAT_COPIES=" ".join(copies))
    command = shlex.split(args.pnr) + ["-log", log, SCRIPT]
    status = None
    try:
        with open(os.path.join(directory, name + ".out"), "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timed out after %d s" % args.timeout
    except FileNotFoundError:
        status = "%s not found" % command[0]
    return judge(args, directory, name, status, copies)


def judge(args, directory, name, status, copies):
    result = {"name": name, "problems": [], "notes": []}
    problems = result["problems"]
    if status != 0:
        problems.append("the timing session exited %s" % status)

    summary = os.path.join(directory, name + ".summary")
    values = {}
    if os.path.exists(summary):
        for line in open(summary):
            key, _, value = line.strip().partition(" ")
            values[key] = value
    if "end" not in values:
        problems.append("no complete summary (%s)" % summary)
        return result
    try:
        for key in NUMBER_KEYS:
            result[key] = float(values[key])
    except (KeyError, ValueError) as error:
        problems.append("unparsed summary value %s in %s" % (error, summary))
        return result
    result["worst_max"] = values.get("worst_max", "")
    result["worst_min"] = values.get("worst_min", "")

    if result["setup_wns"] < 0:
        problems.append("setup WNS %.1f ps, TNS %.1f ps, %d endpoints" % (
            result["setup_wns"], result["setup_tns"], result["setup_failing"]))
    if result["hold_wns"] < 0:
        problems.append("hold WNS %.1f ps, TNS %.1f ps, %d endpoints" % (
            result["hold_wns"], result["hold_tns"], result["hold_failing"]))

    # Constraint gaps: unconstrained endpoints, unclocked registers, loops
    gaps_path = os.path.join(directory, name + ".constraints")
    if not os.path.exists(gaps_path):
        problems.append("no constraint check report")
        result["gaps"] = None
    else:
        gaps = GAP_COUNT.findall(open(gaps_path).read())
        result["unconstrained"] = sum(int(n) for n, what in gaps if "unconstrained" in what)
        result["gaps"] = sum(int(n) for n, _ in gaps)
        for number, what in gaps:
            problems.append("%s %s" % (number, what))

    log_path = os.path.join(directory, name + ".log")
    log = open(log_path).read() if os.path.exists(log_path) else ""
    if not log:
        problems.append("no session log")
    unmatched = [line.strip() for line in log.splitlines() if UNMATCHED.match(line)]
    result["unmatched"] = len(unmatched)
    for line in unmatched[:5]:
        problems.append("constraint matches nothing: " + line)
    for line in TOOL_ERROR.findall(log)[:5]:
        problems.append("tool error: " + line)

    annotation(args, directory, name, result, copies)
    return result


def annotation(args, directory, name, result, copies):
    path = os.path.join(directory, name + ".annotation")
    if not os.path.exists(path):
        result["problems"].append("no parasitic annotation report")
        return
    lists = {"none": [], "partial": []}
    for line in open(path):
        kind, _, pin = line.strip().partition(" ")
        if kind in lists:
            lists[kind].append(pin)
    inner = [pin for pin in lists["none"] if pin.split("/")[0] in copies]
    result["unannotated"] = len(lists["none"])
    result["partial"] = len(lists["partial"])
    if inner:
        result["problems"].append("%d loaded partition drivers without parasitics (first %s)" % (len(inner), inner[0]))

    # Without the top's SPEF, top nets and the top side of partition ports
    # carry no parasitics.
    if args.no_top_parasitics:
        result["notes"].append("%d loaded top drivers without parasitics, %d nets annotated in part"
                               % (len(lists["none"]) - len(inner), len(lists["partial"])))
    elif lists["none"] or lists["partial"]:
        result["problems"].append("%d loaded drivers without parasitics and %d annotated in part (first %s)" % (
            len(lists["none"]), len(lists["partial"]), (lists["none"] + lists["partial"])[0]))


# ============================================================================
# Summary
# ============================================================================

def table(results):
    lines = ["%-12s %10s %12s %6s %10s %12s %6s %6s %6s  %s" % (
        "run", "setup WNS", "setup TNS", "fail", "hold WNS", "hold TNS", "fail", "gaps", "unmat", "verdict")]
    for result in results:
        if "setup_wns" in result:
            lines.append("%-12s %10.1f %12.1f %6d %10.1f %12.1f %6d %6s %6s  %s" % (
                result["name"], result["setup_wns"], result["setup_tns"], result["setup_failing"],
                result["hold_wns"], result["hold_tns"], result["hold_failing"],
                result.get("gaps", "-"), result.get("unmatched", "-"),
                "FAIL" if result["problems"] else "pass"))
        else:
            lines.append("%-12s %10s %12s %6s %10s %12s %6s %6s %6s  FAIL" % ((result["name"],) + ("-",) * 8))
    return lines


def main():
    args = arguments()
    os.makedirs(args.build, exist_ok=True)
    development = " (DEVELOPMENT RUN: top nets without parasitics, not a sign-off figure)" \
        if args.no_top_parasitics else ""
    sdc, copies, problems = inputs(args)
    if problems:
        for problem in problems:
            print("error: " + problem)
        print("FAIL flat_timing: cannot run, %d input problems%s" % (len(problems), development))
        return 1
    if development:
        print("DEVELOPMENT RUN: %s is timed without top-level parasitics" % args.top_netlist)

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    print("flat timing of %s (%s) with %d copies of %s (%s, %s), %d sessions, %d at a time" % (
        args.top_netlist, args.top_spef or "no SPEF", len(copies), args.core_netlist, args.core_spef,
        ", ".join(sdc[mode] for mode in args.modes), len(runs), args.jobs))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, sdc, copies, mode, corner) for mode, corner in runs]
        results = [future.result() for future in futures]

    lines = table(results)
    for result in results:
        for note in result["notes"]:
            lines.append("note %s: %s" % (result["name"], note))
        for key in ("worst_max", "worst_min"):
            if result.get(key):
                lines.append("%s %s path: %s" % (result["name"], "setup" if key == "worst_max" else "hold",
                                                 result[key]))
        for problem in result["problems"]:
            lines.append("error %s: %s" % (result["name"], problem))
    with open(os.path.join(args.build, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = [result for result in results if result["problems"]]
    timed = [result for result in results if "setup_wns" in result]
    setup = min((result["setup_wns"] for result in timed), default=float("nan"))
    hold = min((result["hold_wns"] for result in timed), default=float("nan"))
    figure = "worst setup %.1f ps, worst hold %.1f ps over %d of %d runs" % (setup, hold, len(timed), len(runs))
    if failed:
        print("FAIL flat_timing: %d of %d runs fail, %s%s" % (len(failed), len(runs), figure, development))
        return 1
    print("PASS flat_timing: %s, no gap or unmatched constraint%s" % (figure, development))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL flat_timing: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
