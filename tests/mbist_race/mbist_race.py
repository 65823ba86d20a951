#!/usr/bin/env python3
# ============================================================================
# mbist_race.py : MBIST starts around first beats and owed results
# ============================================================================

import argparse
import json
import os
import re
import shlex
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
DESIGN = "designs/bfd_top.json"
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS, NetlistError  # noqa: E402
from simulate import step  # noqa: E402

FRAME_BEATS = 288


def arguments():
    parser = argparse.ArgumentParser(description="Sweeps an MBIST start across the first beat of a frame, then "
                                                 "writes starts while a result is owed, on the top's RTL, and checks "
                                                 "the grant, rd_ready, MBIST_STATUS and the results.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--case", default="tests/cases/basic", help="case that decodes with the reset configuration")
    parser.add_argument("--build", default="build/checks/mbist_race")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def count(path):
    """The number in a case's count file."""
    with open(path) as handle:
        words = [line.split("//")[0].strip() for line in handle]
    words = [word for word in words if word]
    if len(words) != 1:
        raise NetlistError("%s holds no single count" % path)
    return int(words[0], 16)


def main():
    args = arguments()
    os.chdir(REPO)
    directory = os.path.abspath(args.build)
    os.makedirs(directory, exist_ok=True)
    subject = "RTL of bfd_top in %s" % args.rtl_dir if args.rtl_dir else "RTL of bfd_top"
    try:
        if "{files}" not in args.sim or "{top}" not in args.sim:
            raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
        with open(DESIGN) as handle:
            design = json.load(handle)
        period = design["clocks"][0]["period_ns"]
        rtl = design["files"]
        if args.rtl_dir:
            rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]
        sources = CELL_MODELS + MACRO_MODELS + rtl + [os.path.join(HERE, "mbist_race_tb.sv")]
        for path in sources:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)
        beats = count(os.path.join(args.case, "frames_count.hex"))
        if beats % FRAME_BEATS != 0:
            raise NetlistError("%s: %d beats are no whole number of frames" % (args.case, beats))

        listing = os.path.join(directory, "files.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
        command = shlex.split(args.sim.format(files=listing, top="mbist_race_tb", threads=args.threads))
        command += ["+frames=" + os.path.abspath(os.path.join(args.case, "frames.hex")),
                    "+expect=" + os.path.abspath(os.path.join(args.case, "expect_host.hex")),
                    "+beats=%d" % beats, "+period_ns=%g" % period]
        log = os.path.join(directory, "sim.log")
        failed = None
        try:
            step(command, log, args.timeout)
        except NetlistError as error:
            failed = str(error)
        with open(log) as handle:
            output = handle.read()
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL mbist_race: %s" % error)
        return 1

    for line in output.splitlines():
        if (line.startswith("MBIST_RACE") and " error " in line) or "assertion failed" in line:
            print("  " + line)
    verdict = re.search(r"^MBIST_RACE (PASS|FAIL) (.*)$", output, re.M)
    if verdict is None:
        print("FAIL mbist_race: the bench gave no verdict on %s (%s, log %s)" % (subject, failed or "no crash", log))
        return 1
    if verdict.group(1) != "PASS" or failed:
        print("FAIL mbist_race: %s on %s%s" % (verdict.group(2), subject, " (%s)" % failed if failed else ""))
        return 1
    print("PASS mbist_race: %s on %s at %g ns" % (verdict.group(2), subject, period))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL mbist_race: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
