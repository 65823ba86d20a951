#!/usr/bin/env python3
# ============================================================================
# framing_wait.py : framing-error frames behind results that wait on host_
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
sys.path.insert(0, os.path.join(REPO, "model"))

import numpy as np  # noqa: E402

import bfd_model as model  # noqa: E402
from netlist import CELL_MODELS, MACRO_MODELS, NetlistError  # noqa: E402
from simulate import clock_plusargs, core_period_ns, step  # noqa: E402

COLUMNS = model.FRAME_BEATS
USER_COLUMNS = model.USER_COLUMNS

# Frames A and C are codewords with bits inverted in both reads, so their
# weak flags are clear. With the reset configuration A decodes in three
# iterations and C in one.
FRAME_A_SEED = 1
FRAME_A_FLIPS = 40
FRAME_C_SEED = 2
FRAME_C_FLIPS = 3

STALL_BEAT = 245
STALL_CYCLES = 4000
HOLD_CYCLES = 3000


def arguments():
    parser = argparse.ArgumentParser(description="Offers one-beat frames while earlier results wait on host_ on the "
                                                 "top's RTL, and checks rd_ready, the order and the status and data "
                                                 "of every result beat.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--flip-expected", type=int, metavar="BIT",
                        help="invert this bit of word 0 of C's expected result (self-test)")
    parser.add_argument("--build", default="build/checks/framing_wait")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def flipped_codeword(code, seed, flips):
    """Beats of a random codeword with `flips` bits inverted in both reads."""
    rng = np.random.default_rng(seed)
    user = rng.integers(0, 1 << 64, size=USER_COLUMNS, dtype=np.uint64, endpoint=False)
    words = code.encode(user)
    for bit in rng.choice(COLUMNS * 64, size=flips, replace=False):
        column, index = divmod(int(bit), 64)
        words[column] ^= np.uint64(1 << index)
    return [int(word) | (int(word) << 64) for word in words]


def inputs(directory, flip):
    """Frames A to E and their expected results from the reference model,
    written as hex files."""
    code = model.Code()
    decoder = model.Decoder(code=code)
    frames = {
        "A": flipped_codeword(code, FRAME_A_SEED, FRAME_A_FLIPS),
        "B": [0],
        "C": flipped_codeword(code, FRAME_C_SEED, FRAME_C_FLIPS),
        "D": [0],
        "E": [0],
    }
    results = {name: decoder.frame(beats) for name, beats in frames.items()}
    if flip is not None:
        last, status, data = results["C"]["host"][0]
        results["C"]["host"][0] = (last, status, data ^ (1 << flip))

    frames_path = os.path.join(directory, "frames.hex")
    expect_path = os.path.join(directory, "expect.hex")
    beats = host = 0
    with open(frames_path, "w") as handle:
        for name in "ABCDE":
            for index, data in enumerate(frames[name]):
                handle.write("%033x\n" % ((int(index == len(frames[name]) - 1) << 128) | data))
                beats += 1
    with open(expect_path, "w") as handle:
        for name in "ABCDE":
            for last, status, data in results[name]["host"]:
                handle.write("%021x\n" % ((last << 80) | (status << 64) | data))
                host += 1
    statuses = " ".join("%s %04x" % (name, results[name]["status"]) for name in "ABCDE")
    return frames_path, expect_path, beats, host, statuses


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
            rtl = json.load(handle)["files"]
        if args.rtl_dir:
            rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]
        sources = CELL_MODELS + MACRO_MODELS + rtl + [os.path.join(HERE, "framing_wait_tb.sv")]
        for path in sources:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)
        frames_path, expect_path, beats, host, statuses = inputs(directory, args.flip_expected)

        listing = os.path.join(directory, "files.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
        command = shlex.split(args.sim.format(files=listing, top="framing_wait_tb", threads=args.threads))
        command += clock_plusargs() + ["+frames=" + frames_path, "+expect=" + expect_path, "+beats=%d" % beats,
                                       "+host_beats=%d" % host, "+stall_beat=%d" % STALL_BEAT,
                                       "+stall_cycles=%d" % STALL_CYCLES, "+hold_cycles=%d" % HOLD_CYCLES]
        log = os.path.join(directory, "sim.log")
        failed = None
        try:
            step(command, log, args.timeout)
        except NetlistError as error:
            failed = str(error)
        with open(log) as handle:
            output = handle.read()
        period = core_period_ns()
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL framing_wait: %s" % error)
        return 1

    print("  model statuses %s" % statuses)
    for line in output.splitlines():
        if line.startswith("FRAMING") and not line.startswith("FRAMING PASS") and not line.startswith("FRAMING FAIL"):
            print("  " + line)
        elif "assertion failed" in line:
            print("  " + line)
    verdict = re.search(r"^FRAMING (PASS|FAIL) (.*)$", output, re.M)
    if verdict is None:
        print("FAIL framing_wait: the bench gave no verdict on %s (%s, log %s)" % (subject, failed or "no crash", log))
        return 1
    if verdict.group(1) != "PASS" or failed:
        print("FAIL framing_wait: %s on %s%s" % (verdict.group(2), subject, " (%s)" % failed if failed else ""))
        return 1
    print("PASS framing_wait: %s on %s at %g ns" % (verdict.group(2), subject, period))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL framing_wait: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
