#!/usr/bin/env python3
# ============================================================================
# macro_slack.py : setup slack into and out of every partition macro
# ============================================================================

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

LIMIT_PS = 40.0
MACROS   = ["u_%s%d.u_macro" % (kind, bank) for kind in ("dec", "hard", "weak") for bank in range(3)]
ROW      = re.compile(r"^\s+(\S+)\s+into\s+(\S+)\s+out of\s+(\S+)\s*$", re.M)
HERE     = os.path.dirname(os.path.abspath(__file__))


def arguments():
    parser = argparse.ArgumentParser(description="Worst func setup slack on the paths of every macro.")
    parser.add_argument("--level-dir", default="build/bfd_core")
    parser.add_argument("--stage", help="stage database to time (default: the latest)")
    parser.add_argument("--report", help="read this report instead of timing a database")
    parser.add_argument("--own", action="store_true", help="time the database even where the flow reported it")
    parser.add_argument("--pnr", default=os.environ.get("PNR_RUN", ""), help="layout tool command")
    parser.add_argument("--build", default="build/checks/macro_slack")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def latest_stage(level_dir):
    stages = sorted(os.path.basename(path)[:-4] for path in glob.glob(os.path.join(level_dir, "[3-9]_*.odb")))
    return stages[-1] if stages else None


def has_macro_section(path):
    return os.path.exists(path) and "Macro paths" in open(path).read()


def time_database(args, stage):
    """Time the stage's database with the project's own script."""
    if not args.pnr:
        raise RuntimeError("no layout tool command (set PNR_RUN or --pnr)")
    os.makedirs(args.build, exist_ok=True)
    report = os.path.abspath(os.path.join(args.build, stage + "_func_macro.rpt"))
    log = os.path.abspath(os.path.join(args.build, stage + "_func_macro.log"))
    environment = dict(os.environ, LEVEL=os.path.basename(args.level_dir), BUILD_DIR=args.level_dir,
                       STAGE=stage, MACRO_SLACK_REPORT=report)
    for name in ("PLATFORM_DIR", "THREADS", "TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "LIBS_SS"):
        if name not in environment:
            raise RuntimeError("%s is not set (run through make, or eval \"$(make -s env)\")" % name)
    if os.path.exists(report):
        os.remove(report)
    command = shlex.split(args.pnr) + [os.path.join(HERE, "macro_slack.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError("the layout tool timed out after %d s (log %s)" % (args.timeout, log))
        except FileNotFoundError:
            raise RuntimeError("%s not found" % command[0])
    if result.returncode != 0 or not os.path.exists(report):
        raise RuntimeError("the layout tool exited %d without a report (log %s)" % (result.returncode, log))
    return report


def main():
    args = arguments()
    try:
        if args.report:
            report = args.report
        else:
            stage = args.stage or latest_stage(args.level_dir)
            if stage is None:
                raise RuntimeError("no placed database in " + args.level_dir)
            report = os.path.join(args.level_dir, "reports", stage + "_func.rpt")
            if args.own or not has_macro_section(report):
                report = time_database(args, stage)
        if not has_macro_section(report):
            raise RuntimeError("%s has no macro path section" % report)
    except RuntimeError as error:
        print("FAIL macro_slack: %s" % error)
        return 1

    text = open(report).read()
    rows = {name: (into, out) for name, into, out in ROW.findall(text.split("Macro paths", 1)[1])}
    print("%s (first line: %s)" % (report, text.splitlines()[0]))
    print("%-20s %10s %10s" % ("macro", "into (ps)", "out (ps)"))
    problems = []
    worst = None
    for name in MACROS:
        if name not in rows:
            problems.append("%s is not in the report" % name)
            continue
        into, out = rows[name]
        print("%-20s %10s %10s" % (name, into, out))
        for direction, value in (("into", into), ("out of", out)):
            try:
                slack = float(value)
            except ValueError:
                problems.append("%s: no timed path %s it" % (name, direction))
                continue
            worst = slack if worst is None else min(worst, slack)
            if slack < LIMIT_PS:
                problems.append("%s: %.1f ps %s it, under %.0f ps" % (name, slack, direction, LIMIT_PS))
    for problem in problems:
        print("error: " + problem)
    if problems:
        print("FAIL macro_slack: %d macro paths missing or under %.0f ps (estimates, typical-only macro models)" % (
            len(problems), LIMIT_PS))
        return 1
    print("PASS macro_slack: worst %.1f ps on the paths of %d macros, limit %.0f ps "
          "(estimates, typical-only macro models)" % (worst, len(MACROS), LIMIT_PS))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL macro_slack: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
