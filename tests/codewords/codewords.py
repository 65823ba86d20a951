#!/usr/bin/env python3
# ============================================================================
# codewords.py : decoded results against the encoded codewords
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

NUM_CORES = model.NUM_CORES
COLUMNS = model.FRAME_BEATS
USER_COLUMNS = model.USER_COLUMNS
GROUP_REPORT_LIMIT = 2
SEED = 2045

STEP_WRITE = 1
STEP_FRAMES = 2

SUCCESS = 0x4000

DECODE_QUIET = 0x05
DECODE_BROADCAST = 0x15

# ============================================================================
# Schedules
# ============================================================================

# Each entry names a group of frames, its DECODE value (max_iter 5, with no
# broadcast or one at every boundary) and the stride of each core, whose
# start is 36 x i. Stride 290 is 2 once the register's value is reduced.
GROUPS = [
    ("stride_2", DECODE_QUIET, [2] * NUM_CORES),
    ("stride_3", DECODE_QUIET, [3] * NUM_CORES),
    ("stride_9", DECODE_QUIET, [9] * NUM_CORES),
    ("stride_144", DECODE_QUIET, [144] * NUM_CORES),
    ("stride_0", DECODE_QUIET, [0] * NUM_CORES),
    ("stride_8", DECODE_QUIET, [8] * NUM_CORES),
    ("stride_72", DECODE_QUIET, [72] * NUM_CORES),
    ("stride_96", DECODE_QUIET, [96] * NUM_CORES),
    ("stride_290", DECODE_QUIET, [290] * NUM_CORES),
    ("stride_2_broadcast", DECODE_BROADCAST, [2] * NUM_CORES),
    ("stride_3_broadcast", DECODE_BROADCAST, [3] * NUM_CORES),
    ("stride_9_broadcast", DECODE_BROADCAST, [9] * NUM_CORES),
    ("stride_144_broadcast", DECODE_BROADCAST, [144] * NUM_CORES),
    ("stride_0_broadcast", DECODE_BROADCAST, [0] * NUM_CORES),
    ("mixed_broadcast", DECODE_BROADCAST, [1, 2, 3, 9, 144, 0, 8, 72]),
    ("reset_strides", DECODE_QUIET, list(model.DEFAULT_STRIDES)),
    ("reset_strides_broadcast", DECODE_BROADCAST, list(model.DEFAULT_STRIDES)),
]


def arguments():
    parser = argparse.ArgumentParser(description="Decodes codewords of the code with a few flipped bits under "
                                                 "revisiting strides on the top's RTL, and holds every successful "
                                                 "result to the codeword that was encoded and to the model.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--groups", nargs="*", help="names of the groups to run (default: all)")
    parser.add_argument("--flip-codeword", action="store_true",
                        help="invert bit 0 of word 0 of every expected codeword (self-test)")
    parser.add_argument("--build", default="build/checks/codewords")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def reduce(value):
    value &= 0x1FF
    return value - COLUMNS if value >= COLUMNS else value


def visited(strides):
    """Columns that some core visits, with its start at 36 x i."""
    columns = set()
    for index, stride in enumerate(strides):
        column = reduce(36 * index)
        for _ in range(COLUMNS):
            columns.add(column)
            column = (column + reduce(stride)) % COLUMNS
    return sorted(columns)


# ============================================================================
# Frames
# ============================================================================

def flipped_frame(codeword, bits):
    """Beats of a codeword with bits (column, bit, weak) inverted in the lower
    read. A weak bit keeps the upper read, so the reads differ there."""
    lower = codeword.copy()
    upper = codeword.copy()
    for column, bit, weak in bits:
        mask = np.uint64(1 << bit)
        lower[column] ^= mask
        if not weak:
            upper[column] ^= mask
    return [int(lower[column]) | (int(upper[column]) << 64) for column in range(COLUMNS)]


def frame_bits(rng, columns):
    """Flipped bits of the four frames of a group, in columns that its
    cores visit: one bit with the weak flag clear, one with it set, three in
    three columns, and two with one in a parity column where one is visited."""
    user = [column for column in columns if column < USER_COLUMNS]
    parity = [column for column in columns if column >= USER_COLUMNS]
    even = [column for column in user if column % 2 == 0] or user

    def pick(pool, count):
        return [int(column) for column in rng.choice(pool, size=count, replace=len(pool) < count)]

    def bit():
        return int(rng.integers(0, 64))

    first = pick(even, 1)[0]
    three = pick(user, 3)
    last = pick(parity, 1)[0] if parity else pick(user, 1)[0]
    return [
        [(first, bit(), False)],
        [(pick(even, 1)[0], bit(), True)],
        [(column, bit(), index == 1) for index, column in enumerate(three)],
        [(pick(user, 1)[0], bit(), False), (last, bit(), True)],
    ]


def build_groups(names):
    code = model.Code()
    groups = []
    for number, (name, decode, strides) in enumerate(GROUPS):
        if names and name not in names:
            continue
        rng = np.random.default_rng([SEED, number])
        writes = [(model.REG_DECODE, decode)]
        writes += [(model.REG_CORE_BASE + model.REG_CORE_STRIDE * index + model.REG_SCHED,
                    (strides[index] << 16) | (36 * index)) for index in range(NUM_CORES)]
        config = model.Config()
        for address, data in writes:
            config = model.apply_register_write(config, address, data)
        frames = []
        for bits in frame_bits(rng, visited(strides)):
            user = rng.integers(0, 1 << 64, size=USER_COLUMNS, dtype=np.uint64, endpoint=False)
            codeword = code.encode(user)
            beats = flipped_frame(codeword, bits)
            result = model.Decoder(code=code, config=config.copy()).frame(beats)
            frames.append({"codeword": codeword, "bits": bits, "beats": beats, "model": result})
        groups.append({"name": name, "decode": decode, "strides": strides, "writes": writes, "frames": frames})
    if names and len(groups) != len(set(names)):
        raise ValueError("unknown group among %s" % " ".join(names))
    return groups


def write_inputs(directory, groups):
    frames_path = os.path.join(directory, "frames.hex")
    program_path = os.path.join(directory, "program.hex")
    beats = 0
    steps = 0
    with open(frames_path, "w") as frames, open(program_path, "w") as program:
        for group in groups:
            for address, data in group["writes"]:
                program.write("%x%03x%08x\n" % (STEP_WRITE, address, data))
                steps += 1
            program.write("%x%03x%08x\n" % (STEP_FRAMES, 0, len(group["frames"])))
            steps += 1
            for frame in group["frames"]:
                for index, data in enumerate(frame["beats"]):
                    frames.write("%033x\n" % ((int(index == COLUMNS - 1) << 128) | data))
                    beats += 1
    return frames_path, program_path, beats, steps


# ============================================================================
# Results
# ============================================================================

def read_results(path):
    """Host beats grouped by result: a list of (last, status, data) lists."""
    results = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError("%s line %d unparsed: %s" % (path, number, line.strip()))
            index, last, status, data = int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3], 16)
            if index == len(results):
                results.append([])
            elif index != len(results) - 1:
                raise ValueError("%s line %d: result %d out of order" % (path, number, index))
            results[index].append((last, status, data))
    return results


def bits_text(bits):
    return ", ".join("column %d bit %d weak %s" % (column, bit, "set" if weak else "clear")
                     for column, bit, weak in bits)


def plural(count, word, many=None):
    return "%d %s" % (count, word if count == 1 else many or word + "s")


def judge(groups, results, flip):
    """Problems of each group, a line of figures for each group, and the totals."""
    problems = []
    lines = []
    counts = {"results": 0, "successes": 0, "wrong": 0, "unlike_model": 0, "model_wrong": 0}
    index = 0
    for group in groups:
        found = []
        successes = wrong = unlike = 0
        for number, frame in enumerate(group["frames"]):
            label = "%s frame %d (%s)" % (group["name"], number, bits_text(frame["bits"]))
            encoded = [int(word) for word in frame["codeword"][:USER_COLUMNS]]
            expected = [encoded[0] ^ 1] + encoded[1:] if flip else encoded
            reference = frame["model"]
            model_words = [data for _, _, data in reference["host"]]
            if reference["status"] & SUCCESS and model_words != encoded:
                counts["model_wrong"] += 1
            if index >= len(results):
                found.append("%s: no result" % label)
                index += 1
                continue
            beats = results[index]
            index += 1
            counts["results"] += 1
            status = beats[0][1]
            if len(beats) != USER_COLUMNS:
                found.append("%s: %s, status %04x" % (label, plural(len(beats), "beat"), status))
                continue
            words = [data for _, _, data in beats]
            if status != reference["status"] or words != model_words:
                unlike += 1
                differ = sum(1 for actual, model_word in zip(words, model_words) if actual != model_word)
                found.append("%s: status %04x and %s unlike the model's (status %04x)" % (
                    label, status, plural(differ, "word"), reference["status"]))
            if status & SUCCESS:
                successes += 1
                differ = [column for column in range(USER_COLUMNS) if words[column] != expected[column]]
                if differ:
                    wrong += 1
                    mask = words[differ[0]] ^ expected[differ[0]]
                    found.append("%s: success (status %04x) with %s unlike the codeword, first word %d bits %s" % (
                        label, status, plural(len(differ), "word"), differ[0],
                        ",".join(str(bit) for bit in range(64) if mask >> bit & 1)))
        lines.append("%-24s DECODE %02x strides %-32s %s, %s, %d unlike the codeword, %d unlike the model" % (
            group["name"], group["decode"], ",".join(str(stride) for stride in group["strides"]),
            plural(len(group["frames"]), "frame"), plural(successes, "success", "successes"),
            wrong, unlike))
        problems.append(found)
        counts["successes"] += successes
        counts["wrong"] += wrong
        counts["unlike_model"] += unlike
    if len(results) > index:
        problems.append(["%d results more than the %d frames" % (len(results) - index, index)])
    return problems, lines, counts


# ============================================================================
# Run
# ============================================================================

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
        sources = CELL_MODELS + MACRO_MODELS + rtl + [os.path.join(HERE, "codewords_tb.sv")]
        for path in sources:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)
        groups = build_groups(args.groups)
        frames_path, program_path, beats, steps = write_inputs(directory, groups)
        received = os.path.join(directory, "received.txt")
        if os.path.exists(received):
            os.remove(received)

        listing = os.path.join(directory, "files.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
        command = shlex.split(args.sim.format(files=listing, top="codewords_tb", threads=args.threads))
        command += clock_plusargs() + ["+frames=" + frames_path, "+program=" + program_path,
                                       "+received=" + received, "+beats=%d" % beats, "+steps=%d" % steps]
        log = os.path.join(directory, "sim.log")
        failed = None
        try:
            step(command, log, args.timeout)
        except NetlistError as error:
            failed = str(error)
        with open(log) as handle:
            output = handle.read()
        verdict = re.search(r"^CODEWORDS (DONE|FAIL) (.*)$", output, re.M)
        results = read_results(received) if os.path.exists(received) else []
        problems, lines, counts = judge(groups, results, args.flip_codeword)
        period = core_period_ns()
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL codewords: %s" % error)
        return 1

    if verdict is None:
        print("FAIL codewords: the bench gave no verdict on %s (%s, log %s)" % (subject, failed or "no crash", log))
        return 1
    for line in lines:
        print("  " + line)
    for line in output.splitlines():
        if line.startswith("CODEWORDS error") or "assertion failed" in line:
            print("  " + line)
    for found in problems:
        for text in found[:GROUP_REPORT_LIMIT]:
            print("  error " + text)
        if len(found) > GROUP_REPORT_LIMIT:
            print("  error ... %d more in the group" % (len(found) - GROUP_REPORT_LIMIT))
    if counts["model_wrong"]:
        print("  the model reports success on data unlike the codeword in %d frames" % counts["model_wrong"])

    frames = sum(len(group["frames"]) for group in groups)
    figures = "%d results of %d frames in %d groups, %d successes, %d unlike the codeword, %d unlike the model" % (
        counts["results"], frames, len(groups), counts["successes"], counts["wrong"], counts["unlike_model"])
    if verdict.group(1) != "DONE" or failed or any(problems):
        print("FAIL codewords: %s on %s (bench: %s%s)" % (
            figures, subject, verdict.group(2), ", %s" % failed if failed else ""))
        return 1
    if counts["successes"] == 0:
        print("FAIL codewords: no result was a success, so no codeword was compared, on %s" % subject)
        return 1
    print("PASS codewords: %s on %s at %g ns" % (figures, subject, period))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL codewords: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
