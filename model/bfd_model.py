#!/usr/bin/env python3
# ============================================================================
# bfd_model.py : bit-exact reference model of the decoder ports
# ============================================================================

import argparse
import collections
import dataclasses
import pathlib
import sys
import time

import numpy as np

import gen_code
from gen_code import BLOCK_COLUMNS, CIRCULANT, ROW_GROUPS, ROWS_PER_GROUP, USER_COLUMNS

NUM_CORES = 8
FRAME_BEATS = 288
SYND_WORDS = ROW_GROUPS * ROWS_PER_GROUP
FLIP_LOOP_STEPS = 4
WORD_MASK = (1 << 64) - 1
FRAME_ERROR_STATUS = 0x8000

U64 = np.uint64
ALL_ONES = U64(WORD_MASK)

# ============================================================================
# Word helpers
# ============================================================================


def rotl(value, shift):
    """Bit j moves to bit j + shift (mod 64), elementwise on uint64 arrays."""
    shift = np.asarray(shift, dtype=U64)
    return (value << shift) | (value >> ((U64(64) - shift) % U64(64)))


def rotr(value, shift):
    """Bit j + shift moves to bit j (mod 64), elementwise on uint64 arrays."""
    shift = np.asarray(shift, dtype=U64)
    return (value >> shift) | (value << ((U64(64) - shift) % U64(64)))


def words_to_int(words):
    return int.from_bytes(np.ascontiguousarray(words, dtype="<u8").tobytes(), "little")


def int_to_words(value, count):
    return np.frombuffer(value.to_bytes(8 * count, "little"), dtype="<u8").astype(U64)


# ============================================================================
# Code and encoder
# ============================================================================


class Code:
    """Row and shift tables of the committed matrix package."""

    def __init__(self, rows=None, shifts=None):
        if rows is None:
            rows, shifts = gen_code.load_package()
        self.rows = np.asarray(rows, dtype=np.int64)
        self.shifts = np.asarray(shifts, dtype=np.int64)
        self.shifts_u64 = self.shifts.astype(U64)
        self.members = np.array([[np.nonzero(self.rows[g] == r)[0] for r in range(ROWS_PER_GROUP)]
                                 for g in range(ROW_GROUPS)])
        self._encoder = None

    def syndrome(self, words):
        """S[g, r] for a 288-word vector."""
        rotated = rotl(np.asarray(words, dtype=U64)[None, :], self.shifts_u64)
        group = np.arange(ROW_GROUPS)[:, None, None]
        return np.bitwise_xor.reduce(rotated[group, self.members], axis=-1)

    def encode(self, user_words):
        if self._encoder is None:
            self._encoder = Encoder(self)
        return self._encoder.encode(user_words)


class Encoder:
    """Systematic encoder by back substitution on an echelon basis of the parity part.

    Parity bits that are not pivots are 0, so the encoder is deterministic
    although the parity part has three dependent rows.
    """

    def __init__(self, code):
        self.code = code
        size = SYND_WORDS * CIRCULANT
        matrix = gen_code.parity_matrix(code.rows, code.shifts)
        rows = gen_code.packed_to_ints(matrix)
        self.size = size
        mask = (1 << size) - 1
        augmented = [row | (1 << (size + index)) for index, row in enumerate(rows)]
        basis = gen_code.gf2_basis(augmented, pivot_mask=mask)
        self.steps = []
        for pivot in sorted(basis):
            vector = basis[pivot]
            self.steps.append((pivot, (vector & mask) ^ (1 << pivot), vector >> size))
        self.rank = len(self.steps)

    def encode(self, user_words):
        user_words = np.asarray(user_words, dtype=U64)
        if user_words.shape != (USER_COLUMNS,):
            raise ValueError("encoder takes 256 user words")
        codeword = np.zeros(BLOCK_COLUMNS, dtype=U64)
        codeword[:USER_COLUMNS] = user_words
        target = words_to_int(self.code.syndrome(codeword).reshape(-1))
        parity = 0
        for pivot, rest, combination in self.steps:
            bit = ((combination & target).bit_count() + (rest & parity).bit_count()) & 1
            parity |= bit << pivot
        codeword[USER_COLUMNS:] = int_to_words(parity, BLOCK_COLUMNS - USER_COLUMNS)
        if self.code.syndrome(codeword).any():
            raise RuntimeError("encoded word has a nonzero syndrome")
        return codeword


# ============================================================================
# Configuration and register map
# ============================================================================

REG_DECODE = 0x004
REG_CORE_ENABLE = 0x024
REG_CORE_BASE = 0x040
REG_CORE_STRIDE = 0x10
REG_SCHED = 0x0
REG_THRESH = 0x4
REG_WEIGHT = 0x8
CONFIG_END = 0xFFFFFFFF
ALL_CORES = (1 << NUM_CORES) - 1

DEFAULT_STRIDES = (1, 5, 7, 11, 13, 17, 19, 23)


@dataclasses.dataclass
class CoreConfig:
    start: int = 0
    stride: int = 1
    thresholds: tuple = (4, 4, 3, 3)
    w_strong: int = 2
    w_weak: int = 1

    def sched_word(self):
        return (self.start & 0x1FF) | ((self.stride & 0x1FF) << 16)

    def thresh_word(self):
        word = 0
        for index, value in enumerate(self.thresholds):
            word |= (value & 0xF) << (4 * index)
        return word | ((self.w_strong & 7) << 16) | ((self.w_weak & 7) << 20)


@dataclasses.dataclass
class Config:
    """Values that a decode takes at its start.

    core_enable is the CORE_ENABLE register as written (release 1.2). It is a
    core register, reset by core_rst_n only, and the decoder takes 0 as all
    eight cores.
    """

    max_iter: int = 3
    bcast_interval: int = 2
    cores: list = dataclasses.field(default_factory=lambda: [
        CoreConfig(start=36 * index, stride=DEFAULT_STRIDES[index]) for index in range(NUM_CORES)])
    core_enable: int = ALL_CORES

    def decode_word(self):
        return (self.max_iter & 0xF) | ((self.bcast_interval & 0xF) << 4)

    def enabled(self):
        """Cores that take part in a decode, as a boolean per core."""
        mask = self.core_enable & ALL_CORES or ALL_CORES
        return np.array([(mask >> core) & 1 == 1 for core in range(NUM_CORES)])

    def register_writes(self):
        """AHB writes (address, data) that set this configuration from any earlier one.

        CORE_ENABLE is written only where it differs from its reset value, so
        that a configuration of release 1.1 keeps its list of writes.
        """
        writes = [(REG_DECODE, self.decode_word())]
        for index, core in enumerate(self.cores):
            base = REG_CORE_BASE + REG_CORE_STRIDE * index
            writes.append((base + REG_SCHED, core.sched_word()))
            writes.append((base + REG_THRESH, core.thresh_word()))
        if self.core_enable != ALL_CORES:
            writes.append((REG_CORE_ENABLE, self.core_enable))
        return writes

    def copy(self):
        return Config(self.max_iter, self.bcast_interval,
                      [dataclasses.replace(core) for core in self.cores], self.core_enable)


def apply_register_write(config, address, data):
    """Configuration after one AHB write (registers outside the configuration are ignored)."""
    config = config.copy()
    if address == REG_DECODE:
        config.max_iter = data & 0xF
        config.bcast_interval = (data >> 4) & 0xF
        return config
    if address == REG_CORE_ENABLE:
        config.core_enable = data & ALL_CORES
        return config
    offset = address - REG_CORE_BASE
    if 0 <= offset < REG_CORE_STRIDE * NUM_CORES:
        core = config.cores[offset // REG_CORE_STRIDE]
        if offset % REG_CORE_STRIDE == REG_SCHED:
            core.start = data & 0x1FF
            core.stride = (data >> 16) & 0x1FF
        elif offset % REG_CORE_STRIDE == REG_THRESH:
            core.thresholds = tuple((data >> (4 * index)) & 0xF for index in range(4))
            core.w_strong = (data >> 16) & 7
            core.w_weak = (data >> 20) & 7
    return config


def reduce_mod_288(value):
    return value - BLOCK_COLUMNS if value >= BLOCK_COLUMNS else value


def schedule(core):
    """Column visited at every step of an iteration."""
    start = reduce_mod_288(core.start & 0x1FF)
    stride = reduce_mod_288(core.stride & 0x1FF)
    columns = [start]
    for _ in range(BLOCK_COLUMNS - 1):
        following = columns[-1] + stride
        columns.append(following - BLOCK_COLUMNS if following >= BLOCK_COLUMNS else following)
    return np.array(columns, dtype=np.int64)


# ============================================================================
# Decoder
# ============================================================================


@dataclasses.dataclass
class DecodeResult:
    iterations: int
    winner: int
    weight: int
    success: bool
    status: int
    words: np.ndarray
    boundary_weights: list
    core_weights: list
    broadcasts: list
    initial_weight: int


def status_word(frame_error, winner, iterations, weight):
    if frame_error:
        return FRAME_ERROR_STATUS
    return ((1 << 14) if weight == 0 else 0) | (winner << 11) | ((iterations & 0xF) << 7) | min(weight, 127)


class Ensemble:
    """Eight cores in lockstep, vectorized across cores on 64-bit words.

    The window sets how many steps an update takes to become visible: 4 is
    the hardware rule, 1 makes every earlier step visible. A step sees the
    decision words and syndrome rows of one moment, but its flips always
    land on the current word and row, so no flip is lost whatever the stride.
    """

    def __init__(self, code, hard, weak, config, window=FLIP_LOOP_STEPS):
        self.code = code
        self.hard = np.asarray(hard, dtype=U64)
        self.weak = np.asarray(weak, dtype=U64)
        self.config = config
        self.window = window
        self.lanes = np.arange(NUM_CORES)
        self.groups = np.arange(ROW_GROUPS)
        self.schedules = np.stack([schedule(core) for core in config.cores], axis=1)
        self.thresholds = np.array([core.thresholds for core in config.cores], dtype=np.int64)
        self.w_strong = np.array([core.w_strong for core in config.cores], dtype=np.int64)
        self.w_weak = np.array([core.w_weak for core in config.cores], dtype=np.int64)
        initial = code.syndrome(self.hard)
        self.syndrome = np.repeat(initial[None], NUM_CORES, axis=0)
        self.decision = np.repeat(self.hard[None], NUM_CORES, axis=0)
        self.weights = self.count_weights()

    def count_weights(self):
        return np.bitwise_count(self.syndrome).reshape(NUM_CORES, -1).sum(axis=1).astype(np.int64)

    def apply(self, update):
        _, _, rows, flips = update
        self.syndrome[self.lanes[:, None], self.groups[None, :], rows] ^= flips

    def iterate(self, iteration):
        """One iteration of every core and the weights at its boundary."""
        level = self.thresholds[:, min(iteration, 3)]
        need_agree = np.clip(level, 0, 5)
        need_weak = np.clip(level - self.w_weak, 0, 5)
        need_strong = np.clip(level - self.w_strong, 0, 5)
        pending = collections.deque()
        zero = np.zeros(NUM_CORES, dtype=U64)
        ones = np.full(NUM_CORES, ALL_ONES, dtype=U64)
        for step in range(BLOCK_COLUMNS):
            while len(pending) >= self.window:
                self.apply(pending.popleft())
            columns = self.schedules[step]
            rows = self.code.rows[:, columns].T
            shifts = self.code.shifts_u64[:, columns].T
            seen = rotr(self.syndrome[self.lanes[:, None], self.groups[None, :], rows], shifts)

            # Unsatisfied-check levels
            u0, u1, u2, u3 = seen[:, 0], seen[:, 1], seen[:, 2], seen[:, 3]
            low_any, high_any = u0 | u1, u2 | u3
            low_both, high_both = u0 & u1, u2 & u3
            at_least = np.stack([
                ones,
                low_any | high_any,
                low_both | high_both | (low_any & high_any),
                (low_both & high_any) | (high_both & low_any),
                low_both & high_both,
                zero,
            ])

            # Decision word as seen, without the flips still in flight
            decision = self.decision[self.lanes, columns]
            for earlier_columns, earlier_flips, _, _ in pending:
                decision = decision ^ np.where(earlier_columns == columns, earlier_flips, zero)

            # Channel term and flips
            hard = self.hard[columns]
            differ = decision ^ hard
            weak = self.weak[columns]
            flips = ((~differ & at_least[need_agree, self.lanes])
                     | (differ & weak & at_least[need_weak, self.lanes])
                     | (differ & ~weak & at_least[need_strong, self.lanes]))

            self.decision[self.lanes, columns] ^= flips
            pending.append((columns, flips, rows, rotl(flips[:, None], shifts)))
        while pending:
            self.apply(pending.popleft())
        self.weights = self.count_weights()
        return self.weights.copy()

    def broadcast(self, sender):
        self.decision[:] = self.decision[sender]
        self.syndrome[:] = self.syndrome[sender]
        self.weights = self.count_weights()


def decode(code, hard, weak, config, window=FLIP_LOOP_STEPS):
    """Decode one loaded frame under one configuration shadow.

    Every core runs and takes broadcasts, but only the enabled cores can end
    the decode early, win, send or unload. With one core enabled no copy is
    made, so at a broadcast boundary the cores go on from their own state.
    A core that reaches weight 0 ends its own decode there and reports no
    later boundary, which only a disabled core can show.
    """
    ensemble = Ensemble(code, hard, weak, config, window)
    enabled = config.enabled()
    initial_weight = int(ensemble.weights[0])
    max_iter = config.max_iter if config.max_iter else 1
    boundary_weights = []
    broadcasts = []
    reports = [(0, 0)] * NUM_CORES
    stopped = np.zeros(NUM_CORES, dtype=bool)
    boundary = 0
    while True:
        held = (ensemble.decision[stopped].copy(), ensemble.syndrome[stopped].copy(), ensemble.weights[stopped].copy())
        weights = ensemble.iterate(boundary)
        ensemble.decision[stopped], ensemble.syndrome[stopped], ensemble.weights[stopped] = held
        weights[stopped] = held[2]
        boundary += 1
        boundary_weights.append(weights.tolist())
        reports = [(boundary, int(weights[core])) if not stopped[core] else reports[core] for core in range(NUM_CORES)]
        stopped |= weights == 0
        winner = int(np.argmin(np.where(enabled, weights, np.iinfo(np.int64).max)))
        if (weights[enabled] == 0).any() or boundary == max_iter:
            break
        if config.bcast_interval and boundary % config.bcast_interval == 0 and enabled.sum() > 1:
            ensemble.broadcast(winner)
            broadcasts.append({"boundary": boundary, "sender": winner,
                               "weight": int(weights[winner])})
    weight = int(weights[winner])
    return DecodeResult(
        iterations=boundary,
        winner=winner,
        weight=weight,
        success=weight == 0,
        status=status_word(False, winner, boundary, weight),
        words=ensemble.decision[winner, :USER_COLUMNS].copy(),
        boundary_weights=boundary_weights,
        core_weights=reports,
        broadcasts=broadcasts,
        initial_weight=initial_weight,
    )


# ============================================================================
# Ports
# ============================================================================


def split_beat(data):
    lower = data & WORD_MASK
    upper = (data >> 64) & WORD_MASK
    return lower, lower ^ upper


def frames_of(beats):
    """Beat lists of the complete frames in a stream of (rd_data, rd_last)."""
    frames = []
    current = []
    for data, last in beats:
        current.append(data)
        if last:
            frames.append(current)
            current = []
    return frames


class Decoder:
    """Port-level model: rd_ frames in, host_ beats and CORE_WEIGHT values out."""

    def __init__(self, code=None, config=None):
        self.code = code if code is not None else Code()
        self.config = config if config is not None else Config()
        self.core_weight = [(0, 0)] * NUM_CORES
        self.frame_error_seen = False

    def write(self, address, data):
        self.config = apply_register_write(self.config, address, data)

    def read_core_enable(self):
        return self.config.core_enable

    def fabric_reset(self):
        """hresetn alone: the fabric registers return to reset, CORE_ENABLE keeps its value."""
        self.config = Config(core_enable=self.config.core_enable)

    def core_reset(self):
        """core_rst_n alone: CORE_ENABLE and the core registers return to reset."""
        self.config.core_enable = ALL_CORES
        self.core_weight = [(0, 0)] * NUM_CORES
        self.frame_error_seen = False

    def frame(self, beats):
        """Result of one frame given as a list of 128-bit rd_data values."""
        if len(beats) != FRAME_BEATS:
            self.frame_error_seen = True
            return {"frame_error": True, "status": FRAME_ERROR_STATUS,
                    "host": [(1, FRAME_ERROR_STATUS, 0)], "decode": None}
        hard = np.zeros(BLOCK_COLUMNS, dtype=U64)
        weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
        for column, data in enumerate(beats):
            hard[column], weak[column] = split_beat(data)
        result = decode(self.code, hard, weak, self.config.copy())
        self.core_weight = list(result.core_weights)
        host = [(1 if index == USER_COLUMNS - 1 else 0, result.status, int(word))
                for index, word in enumerate(result.words)]
        return {"frame_error": False, "status": result.status, "host": host,
                "decode": result, "core_weight": list(self.core_weight), "hard": hard, "weak": weak}

    def stream(self, beats):
        return [self.frame(frame) for frame in frames_of(beats)]


def beat_data(hard_word, weak_word):
    lower = int(hard_word)
    upper = lower ^ int(weak_word)
    return lower | (upper << 64)


# ============================================================================
# Case files
# ============================================================================


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case_config(path, config=None):
    config = config if config is not None else Config()
    for value in read_hex(path):
        address, data = value >> 32, value & 0xFFFFFFFF
        if address == CONFIG_END:
            break
        config = apply_register_write(config, address, data)
    return config


def read_case_frames(path):
    return [(value & ((1 << 128) - 1), (value >> 128) & 1) for value in read_hex(path)]


# ============================================================================
# Command line
# ============================================================================


def noisy_frame(code, rng, strong_errors, weak_errors, weak_correct):
    user = rng.integers(0, 1 << 64, size=USER_COLUMNS, dtype=U64, endpoint=False)
    codeword = code.encode(user)
    bits = rng.permutation(BLOCK_COLUMNS * CIRCULANT)
    error_bits = bits[:strong_errors + weak_errors]
    weak_bits = bits[strong_errors:strong_errors + weak_errors + weak_correct]
    error = np.zeros(BLOCK_COLUMNS * CIRCULANT, dtype=np.uint8)
    weak = np.zeros(BLOCK_COLUMNS * CIRCULANT, dtype=np.uint8)
    error[error_bits] = 1
    weak[weak_bits] = 1
    pack = lambda bitvector: np.packbits(bitvector, bitorder="little").view("<u8").astype(U64)
    return codeword, codeword ^ pack(error), pack(weak)


def run_random(args):
    code = Code()
    rng = np.random.default_rng(args.seed)
    config = Config()
    started = time.perf_counter()
    code.encode(np.zeros(USER_COLUMNS, dtype=U64))
    print(f"encoder ready in {time.perf_counter() - started:.2f} s, parity rank {code._encoder.rank}")
    for index in range(args.frames):
        codeword, hard, weak = noisy_frame(code, rng, args.strong, args.weak, args.weak_correct)
        started = time.perf_counter()
        result = decode(code, hard, weak, config)
        elapsed = time.perf_counter() - started
        errors = int(np.bitwise_count(result.words ^ codeword[:USER_COLUMNS]).sum())
        print(f"frame {index}: k {result.iterations} winner {result.winner} weight {result.weight} "
              f"status {result.status:04x} user bit errors {errors} "
              f"weights {result.boundary_weights} ({elapsed * 1000:.0f} ms)")
    return 0


def run_case(args):
    folder = pathlib.Path(args.folder)
    decoder = Decoder(config=read_case_config(folder / "config.hex"))
    host = []
    weights = []
    for result in decoder.stream(read_case_frames(folder / "frames.hex")):
        host += [(last << 80) | (status << 64) | data for last, status, data in result["host"]]
        if result["frame_error"]:
            print("framing error")
            continue
        weights += [(k << 16) | weight for k, weight in result["core_weight"]]
        decoded = result["decode"]
        print(f"k {decoded.iterations} winner {decoded.winner} weight {decoded.weight} "
              f"weights {decoded.boundary_weights}")
    same = host == read_hex(folder / "expect_host.hex") and weights == read_hex(folder / "expect_weights.hex")
    print(f"{'PASS' if same else 'FAIL'} {folder} ({len(host)} host beats)")
    return 0 if same else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the decoder")
    commands = parser.add_subparsers(dest="command", required=True)
    random_run = commands.add_parser("random", help="decode noisy random codewords")
    random_run.add_argument("--frames", type=int, default=3)
    random_run.add_argument("--seed", type=int, default=1)
    random_run.add_argument("--strong", type=int, default=4, help="errors on strong bits")
    random_run.add_argument("--weak", type=int, default=60, help="errors on weak bits")
    random_run.add_argument("--weak-correct", type=int, default=200, help="correct bits flagged weak")
    case_run = commands.add_parser("case", help="rerun a case folder and compare its expected files")
    case_run.add_argument("folder")
    args = parser.parse_args(argv)
    return run_random(args) if args.command == "random" else run_case(args)


if __name__ == "__main__":
    sys.exit(main())
