#!/usr/bin/env python3
# ============================================================================
# disabled_core.py : decodes with one partition disabled and held silent
# ============================================================================

import argparse
import collections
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
from netlist import CELL_MODELS, MACRO_MODELS, NetlistError, rvt_copy  # noqa: E402
from simulate import clock_plusargs, step  # noqa: E402

NUM_CORES = model.NUM_CORES
ALL_CORES = model.ALL_CORES
HOST_BEATS = model.USER_COLUMNS

# Noisy frames that three iterations do not always correct, drawn from a
# fixed seed. A frame is kept only where the disabled core wins with all
# cores enabled and the words change when it is disabled, so that the run
# tells which core unloads.
DRAW_SEED = 288
DRAW_NOISE = (8, 90, 200)
DRAW_LIMIT = 200


def arguments():
    parser = argparse.ArgumentParser(description="Sustained decodes with one partition disabled and its status "
                                                 "ports held at 0, against the reference model.")
    parser.add_argument("--rtl", action="store_true", help="run on the RTL instead of the netlists")
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the top's RTL files")
    parser.add_argument("--top-netlist", default="build/bfd_top/6_final.v")
    parser.add_argument("--core-netlist", default="build/bfd_core/6_final.v")
    parser.add_argument("--case", default="tests/cases/workload", help="case folder of the frames and configuration")
    parser.add_argument("--frames", type=int, default=0, help="use only the first frames of the case")
    parser.add_argument("--drawn", type=int, default=6, help="noisy frames drawn after the case's frames")
    parser.add_argument("--core", type=int, choices=range(NUM_CORES),
                        help="core to disable, by default the most frequent winner with all cores enabled")
    parser.add_argument("--expect-mask", type=lambda text: int(text, 16),
                        help="take the expected results from the model with this mask instead of the written one")
    parser.add_argument("--result-cycles", type=int, default=10000,
                        help="core cycles that a run may go without a host_ beat")
    parser.add_argument("--build", default="build/checks/disabled_core")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulator run")
    return parser.parse_args()


# ============================================================================
# Reference results
# ============================================================================

def host_words(result):
    return [(last << 80) | (status << 64) | data for last, status, data in result["host"]]


def words_of(result):
    return [data for _, _, data in result["host"]]


def reference(args):
    """Frames, configuration writes and the model's host_ beats for the run."""
    beats = model.read_case_frames(os.path.join(args.case, "frames.hex"))
    frames = model.frames_of(beats)
    if args.frames:
        frames = frames[:args.frames]
    if not frames or any(len(frame) != model.FRAME_BEATS for frame in frames):
        raise ValueError("%s holds no frames or a frame of other than %d beats" % (args.case, model.FRAME_BEATS))
    writes = []
    for value in model.read_hex(os.path.join(args.case, "config.hex")):
        address, data = value >> 32, value & 0xFFFFFFFF
        if address == model.CONFIG_END:
            break
        writes.append((address, data))
    config = model.read_case_config(os.path.join(args.case, "config.hex"))

    # All cores enabled, which must give the case's own results
    enabled = model.Decoder(config=config.copy())
    full = [enabled.frame(frame) for frame in frames]
    case_host = model.read_hex(os.path.join(args.case, "expect_host.hex"))
    full_host = [word for result in full for word in host_words(result)]
    if full_host != case_host[:len(full_host)]:
        raise ValueError("the model's results with all cores enabled differ from %s/expect_host.hex" % args.case)

    winners = collections.Counter(result["decode"].winner for result in full)
    core = args.core if args.core is not None else winners.most_common(1)[0][0]
    mask = ALL_CORES & ~(1 << core)

    # Drawn frames on which the disabled core's words would be wrong
    code = model.Code()
    rng = np.random.default_rng(DRAW_SEED)
    drawn = 0
    for _ in range(DRAW_LIMIT):
        if drawn == args.drawn:
            break
        _, hard, weak = model.noisy_frame(code, rng, *DRAW_NOISE)
        frame = [model.beat_data(hard[column], weak[column]) for column in range(model.FRAME_BEATS)]
        before = model.Decoder(code=code, config=config.copy()).frame(frame)
        after = model.Decoder(code=code, config=config.copy())
        after.write(model.REG_CORE_ENABLE, mask)
        after = after.frame(frame)
        if before["decode"].winner == core and words_of(before) != words_of(after):
            frames.append(frame)
            full.append(before)
            drawn += 1
    if drawn < args.drawn:
        raise ValueError("%d of %d noisy frames found in %d draws" % (drawn, args.drawn, DRAW_LIMIT))

    masked = model.Decoder(code=code, config=config.copy())
    masked.write(model.REG_CORE_ENABLE, mask if args.expect_mask is None else args.expect_mask)
    results = [masked.frame(frame) for frame in frames]
    for result in results:
        if args.expect_mask is None and result["decode"].winner == core:
            raise ValueError("the model names the disabled core %d as a winner" % core)
    changed = sum(1 for before, after in zip(full, results) if before["status"] != after["status"])
    if changed == 0 and args.expect_mask is None:
        raise ValueError("disabling core %d changes no status, so the run could not tell the mask" % core)
    words = sum(1 for before, after in zip(full, results) if words_of(before) != words_of(after))
    return {
        "frames": frames, "writes": writes, "core": core, "mask": mask, "results": results,
        "wins": winners.get(core, 0), "case_frames": len(frames) - drawn, "drawn": drawn,
        "changed": changed, "words": words,
    }


def write_inputs(directory, ref):
    paths = {name: os.path.join(directory, name + ".hex") for name in ("frames", "expect", "config")}
    with open(paths["frames"], "w") as handle:
        for frame in ref["frames"]:
            for index, data in enumerate(frame):
                handle.write("%033x\n" % (((1 if index == len(frame) - 1 else 0) << 128) | data))
    host = [word for result in ref["results"] for word in host_words(result)]
    with open(paths["expect"], "w") as handle:
        handle.write("".join("%021x\n" % word for word in host))
    with open(paths["config"], "w") as handle:
        handle.write("".join("%08x%08x\n" % (address, data) for address, data in ref["writes"]))
    if len(host) != HOST_BEATS * len(ref["results"]):
        raise ValueError("the model gave %d host beats for %d results" % (len(host), len(ref["results"])))
    return paths


# ============================================================================
# Simulation
# ============================================================================

def sources(args, directory):
    harness = os.path.join(HERE, "disabled_core_tb.sv")
    if args.rtl:
        with open(DESIGN) as handle:
            design = json.load(handle)
        files = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in design["files"]]
        for path in files:
            if not os.path.exists(path):
                raise NetlistError("missing RTL file %s" % path)
        # The RTL's wrappers instantiate kit cells, so the cell models come too.
        return CELL_MODELS + MACRO_MODELS + files + [harness], "RTL in %s" % args.rtl_dir
    files = list(CELL_MODELS) + MACRO_MODELS
    for level, path in (("bfd_core", args.core_netlist), ("bfd_top", args.top_netlist)):
        if not os.path.exists(path):
            raise NetlistError("no netlist of %s (%s)" % (level, path))
        copy = os.path.join(directory, level + "_" + os.path.basename(path))
        rvt_copy(path, copy)
        files.append(copy)
    return files + [harness], "%s and %s" % (args.top_netlist, args.core_netlist)


def simulate(args, directory, files, plusargs):
    """Compile and run the harness with the run's plusargs, and return its output."""
    listing = os.path.join(directory, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    if "{files}" not in args.sim or "{top}" not in args.sim:
        raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
    command = shlex.split(args.sim.format(files=listing, top="disabled_core_tb", threads=args.threads))
    command += clock_plusargs() + plusargs
    log = os.path.join(directory, "sim.log")
    step(command, log, args.timeout)
    with open(log) as handle:
        return handle.read()


def main():
    args = arguments()
    label = "rtl" if args.rtl else "netlist"
    directory = os.path.abspath(os.path.join(args.build, label))
    os.makedirs(directory, exist_ok=True)
    try:
        ref = reference(args)
        paths = write_inputs(directory, ref)
        files, subject = sources(args, directory)
        plusargs = ["+frames=" + paths["frames"], "+expect=" + paths["expect"], "+config=" + paths["config"],
                    "+beats=%d" % sum(len(frame) for frame in ref["frames"]),
                    "+results=%d" % len(ref["results"]), "+writes=%d" % len(ref["writes"]),
                    "+disabled=%d" % ref["core"], "+mask=%02x" % ref["mask"],
                    "+result_cycles=%d" % args.result_cycles]
        output = simulate(args, directory, files, plusargs)
    except (NetlistError, OSError, KeyError, ValueError, AttributeError) as error:
        print("FAIL disabled_core %s: %s" % (label, error))
        return 1

    print("  u_core%d disabled (winner of %d of the case's %d frames with all cores enabled), CORE_ENABLE %02x, "
          "%d drawn frames, statuses change in %d and words in %d of %d results" % (
              ref["core"], ref["wins"], ref["case_frames"], ref["mask"], ref["drawn"], ref["changed"],
              ref["words"], len(ref["results"])))
    for line in output.splitlines():
        if line.startswith("DISABLED"):
            print("  " + line)
    verdict = re.search(r"^DISABLED (PASS|FAIL) (.*)$", output, re.M)
    if verdict is None:
        print("FAIL disabled_core %s: the harness gave no verdict (log %s/sim.log)" % (label, directory))
        return 1
    if verdict.group(1) != "PASS":
        print("FAIL disabled_core %s: %s on %s (four states)" % (label, verdict.group(2), subject))
        return 1
    counts = re.match(r"(\d+) results, (\d+) samples", verdict.group(2))
    if counts is None:
        print("FAIL disabled_core %s: unreadable verdict '%s'" % (label, verdict.group(2)))
        return 1
    print("PASS disabled_core %s: u_core%d disabled and silent, %s results equal to the model, no unknown output "
          "in %s samples, on %s (four states)" % (label, ref["core"], counts.group(1), counts.group(2), subject))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL disabled_core: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
