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
GATE_ROW = re.compile(r"^\s+(\S+)\s+(clk|rclk|wclk)\s+gate\s+(\S+)\s+enable\s+(\S+)\s*$")
STOPPED  = re.compile(r"^\s+stopped at (.+)$")
HERE     = os.path.dirname(os.path.abspath(__file__))

MACRO_SECTION = "Macro paths"
GATE_SECTION  = "Gate enables"

# Each macro clock pin and the gate that its wrapper puts in front of it
CLOCK_GATES = {"dec": {"rclk": "u_rclk_gate", "wclk": "u_wclk_gate"},
               "hard": {"clk": "u_clk_gate"},
               "weak": {"clk": "u_clk_gate"}}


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


def has_sections(path):
    if not os.path.exists(path):
        return False
    text = open(path).read()
    return MACRO_SECTION in text and GATE_SECTION in text


def expected_gates(macro):
    wrapper = macro.rsplit(".", 1)[0]
    kind = re.match(r"u_([a-z]+)\d", wrapper).group(1)
    return {pin: "%s.%s.u_icg" % (wrapper, gate) for pin, gate in sorted(CLOCK_GATES[kind].items())}


def gate_rows(text):
    """Rows of the gate enable section by macro and pin, and lines not read"""
    rows = {}
    unread = []
    section = text.split(GATE_SECTION, 1)[1].split("\n")[1:]
    for line in section:
        if not line.strip():
            continue
        if not line[0].isspace():
            break
        match = GATE_ROW.match(line)
        if match:
            macro, pin, gate, slack = match.groups()
            rows[(macro, pin)] = [gate, slack, None]
        elif STOPPED.match(line) and rows:
            rows[list(rows)[-1]][2] = STOPPED.match(line).group(1)
        else:
            unread.append(line.strip())
    return rows, unread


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
            # A flow report older than its database, or one without the gate
            # enables, is not read; the database is timed instead.
            database = os.path.join(args.level_dir, stage + ".odb")
            stale = os.path.exists(report) and os.path.exists(database) and \
                os.path.getmtime(report) < os.path.getmtime(database)
            if args.own or stale or not has_sections(report):
                report = time_database(args, stage)
        for section in (MACRO_SECTION, GATE_SECTION):
            if section not in open(report).read():
                raise RuntimeError("%s has no %s section" % (report, section.lower()))
    except RuntimeError as error:
        print("FAIL macro_slack: %s" % error)
        return 1

    text = open(report).read()
    macro_text = text.split(MACRO_SECTION, 1)[1].split(GATE_SECTION, 1)[0]
    rows = {name: (into, out) for name, into, out in ROW.findall(macro_text)}
    gates, unread = gate_rows(text)
    print("%s (first line: %s)" % (report, text.splitlines()[0]))
    print("%-36s %10s %10s" % ("macro, or its gate enable", "into (ps)", "out (ps)"))
    problems = ["unread line in the gate enable section: %s" % line for line in unread]
    worst = None
    enables = 0

    def judge(label, direction, value):
        nonlocal worst
        try:
            slack = float(value)
        except ValueError:
            problems.append("%s: no timed path %s" % (label, direction))
            return
        worst = slack if worst is None else min(worst, slack)
        if slack < LIMIT_PS:
            problems.append("%s: %.1f ps %s, under %.0f ps" % (label, slack, direction, LIMIT_PS))

    for name in MACROS:
        if name not in rows:
            problems.append("%s is not in the report" % name)
        else:
            into, out = rows[name]
            print("%-36s %10s %10s" % (name, into, out))
            judge(name, "into it", into)
            judge(name, "out of it", out)

        # Each clock pin through its own gate, whose enable is an input path
        for pin, gate in expected_gates(name).items():
            if (name, pin) not in gates:
                problems.append("%s %s: no gate enable row" % (name, pin))
                continue
            found, slack, stopped = gates[(name, pin)]
            if found != gate:
                problems.append("%s %s: driven by %s, not through %s%s" % (
                    name, pin, "no clock gate" if found == "none" else found, gate,
                    " (stopped at %s)" % stopped if stopped else ""))
                continue
            enables += 1
            print("  %-34s %10s" % (gate + "/ENA", slack))
            judge("%s %s" % (name, pin), "at its gate enable %s/ENA" % gate, slack)
    for problem in problems:
        print("error: " + problem)
    if problems:
        print("FAIL macro_slack: %d macro paths or gate enables missing or under %.0f ps "
              "(estimates, typical-only macro models)" % (len(problems), LIMIT_PS))
        return 1
    print("PASS macro_slack: worst %.1f ps on the paths of %d macros and their %d gate enables, limit %.0f ps "
          "(estimates, typical-only macro models)" % (worst, len(MACROS), enables, LIMIT_PS))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL macro_slack: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
