# ============================================================================
# test_model.py : tests of the code, the model and the cases
# ============================================================================

import pathlib

import numpy as np
import pytest

import bfd_model as model
import gen_code
from bfd_model import BLOCK_COLUMNS, CIRCULANT, NUM_CORES, USER_COLUMNS, U64

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


@pytest.fixture(scope="module")
def code():
    return model.Code()


def random_words(rng, count):
    return rng.integers(0, 1 << 64, size=count, dtype=U64)


def uniform_config(max_iter, start, stride, thresholds, w_strong=2, w_weak=1):
    config = model.Config(max_iter=max_iter, bcast_interval=0)
    config.cores = [model.CoreConfig(start, stride, thresholds, w_strong, w_weak) for _ in range(NUM_CORES)]
    return config


def good_frame(hard, weak=None):
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64) if weak is None else weak
    return [model.beat_data(hard[column], weak[column]) for column in range(BLOCK_COLUMNS)]


# ============================================================================
# Code and package
# ============================================================================


def test_package_matches_fresh_generation():
    fresh = gen_code.generate()
    assert gen_code.PACKAGE_PATH.read_text() == gen_code.package_text(fresh)
    assert fresh["rank"] == 2045


def test_committed_tables_are_sound(code):
    assert gen_code.check_tables(code.rows, code.shifts) == []


def test_rotations_follow_bit_numbering():
    value = np.array([1 << 63 | 1], dtype=U64)
    assert int(model.rotl(value, 1)[0]) == 0b11
    assert int(model.rotr(value, 1)[0]) == (1 << 63) | (1 << 62)
    assert int(model.rotl(value, 0)[0]) == int(value[0])


def test_syndrome_matches_expanded_matrix(code):
    words = random_words(np.random.default_rng(3), BLOCK_COLUMNS)
    matrix = gen_code.full_matrix(code.rows, code.shifts)
    product = np.bitwise_count(matrix & words[None, :]).sum(axis=1) & 1
    expected = np.packbits(product.astype(np.uint8), bitorder="little").view("<u8")
    assert np.array_equal(code.syndrome(words).reshape(-1), expected)


def test_encoded_codewords_have_zero_syndrome(code):
    rng = np.random.default_rng(5)
    users = [np.zeros(USER_COLUMNS, dtype=U64)] + [random_words(rng, USER_COLUMNS) for _ in range(12)]
    for user in users:
        codeword = code.encode(user)
        assert np.array_equal(codeword[:USER_COLUMNS], user)
        assert not code.syndrome(codeword).any()


# ============================================================================
# Decoding rule
# ============================================================================


def test_error_free_frame_decodes_at_first_boundary(code):
    codeword = code.encode(random_words(np.random.default_rng(7), USER_COLUMNS))
    decoder = model.Decoder(code)
    result = decoder.frame(good_frame(codeword))
    decoded = result["decode"]
    assert decoded.success and decoded.weight == 0 and decoded.iterations == 1
    assert result["status"] == 0x4080
    assert [data for _, _, data in result["host"]] == [int(word) for word in codeword[:USER_COLUMNS]]
    assert decoder.core_weight == [(1, 0)] * NUM_CORES


def window_case(code):
    """Errors around one correct bit b, where a stale view of one check flips b.

    Error e0 sits in the first scheduled column with four unsatisfied checks
    and is corrected at step 0. Bit b in the second column shares one check
    with e0, and errors x, y, z in late columns make its other three checks
    unsatisfied. Seen through the four-step window, b still counts four and
    flips; seeing every earlier step, b counts three and stays.
    """
    rows, shifts = code.rows, code.shifts
    for start in range(BLOCK_COLUMNS):
        for stride in (1, 5, 7, 11, 13):
            second = (start + stride) % BLOCK_COLUMNS
            shared = [g for g in range(4) if rows[g, start] == rows[g, second]]
            if len(shared) == 1:
                break
        else:
            continue
        break
    order = model.schedule(model.CoreConfig(start, stride))
    late = [int(column) for column in order[8:]]
    bit_b = 5
    errors = []
    group = shared[0]
    check = (bit_b + shifts[group, second]) % CIRCULANT
    errors.append((start, int((check - shifts[group, start]) % CIRCULANT)))
    used = {start, second}
    for other in range(4):
        if other == group:
            continue
        check = (bit_b + shifts[other, second]) % CIRCULANT
        column = next(c for c in late if rows[other, c] == rows[other, second] and c not in used)
        used.add(column)
        errors.append((column, int((check - shifts[other, column]) % CIRCULANT)))
    hard = np.zeros(BLOCK_COLUMNS, dtype=U64)
    for column, bit in errors:
        hard[column] ^= U64(1 << bit)
    return uniform_config(1, start, stride, (4, 4, 4, 4)), hard, second, bit_b


def scalar_core(code, hard, weak, core, iterations):
    """One core written bit by bit from the decoding rule, for comparison."""
    mask = (1 << 64) - 1
    rotl = lambda value, shift: ((value << shift) | (value >> (64 - shift))) & mask if shift else value
    rotr = lambda value, shift: ((value >> shift) | (value << (64 - shift))) & mask if shift else value
    hard = [int(word) for word in hard]
    weak = [int(word) for word in weak]
    syndrome = [[int(word) for word in row] for row in code.syndrome(hard)]
    decision = list(hard)
    order = model.schedule(core)
    for iteration in range(iterations):
        threshold = core.thresholds[min(iteration, 3)]
        pending = []
        for step in range(BLOCK_COLUMNS):
            if len(pending) == 4:
                _, _, updates = pending.pop(0)
                for group, row, value in updates:
                    syndrome[group][row] ^= value
            column = int(order[step])
            seen = [rotr(syndrome[g][code.rows[g, column]], int(code.shifts[g, column])) for g in range(4)]
            current = decision[column]
            for earlier, earlier_flips, _ in pending:
                if earlier == column:
                    current ^= earlier_flips
            flips = 0
            for bit in range(64):
                unsat = sum((word >> bit) & 1 for word in seen)
                if (current >> bit) & 1 == (hard[column] >> bit) & 1:
                    channel = 0
                elif (weak[column] >> bit) & 1:
                    channel = core.w_weak
                else:
                    channel = core.w_strong
                if unsat + channel >= threshold:
                    flips |= 1 << bit
            updates = [(g, int(code.rows[g, column]), rotl(flips, int(code.shifts[g, column]))) for g in range(4)]
            decision[column] ^= flips
            pending.append((column, flips, updates))
        for _, _, updates in pending:
            for group, row, value in updates:
                syndrome[group][row] ^= value
    return decision, syndrome


def test_ensemble_matches_bitwise_rule(code):
    rng = np.random.default_rng(23)
    codeword = code.encode(random_words(rng, USER_COLUMNS))
    hard, weak = codeword.copy(), np.zeros(BLOCK_COLUMNS, dtype=U64)
    for bit in rng.choice(BLOCK_COLUMNS * CIRCULANT, size=300, replace=False)[:200]:
        weak[bit // 64] ^= U64(1 << int(bit % 64))
    for bit in rng.choice(BLOCK_COLUMNS * CIRCULANT, size=70, replace=False):
        hard[bit // 64] ^= U64(1 << int(bit % 64))
    config = model.Config(max_iter=3, bcast_interval=0)
    for index, core in enumerate(config.cores):
        core.thresholds = ((4, 3, 3, 2), (3, 3, 2, 2), (4, 2, 2, 1), (4, 4, 3, 3))[index % 4]
        core.w_strong, core.w_weak = 2 + index % 3, 1 + index % 2
    for index, stride in ((2, 144), (5, 0), (6, 96), (7, 9)):
        config.cores[index].stride = stride
    ensemble = model.Ensemble(code, hard, weak, config)
    for iteration in range(3):
        ensemble.iterate(iteration)
    for index in (0, 2, 5, 6, 7):
        decision, syndrome = scalar_core(code, hard, weak, config.cores[index], 3)
        assert ensemble.decision[index].tolist() == decision
        assert ensemble.syndrome[index].tolist() == syndrome


def test_four_step_window_changes_the_outcome(code):
    config, hard, second, bit_b = window_case(code)
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
    assert model.Code.syndrome(code, hard).any()
    windowed = model.decode(code, hard, weak, config)
    immediate = model.decode(code, hard, weak, config, window=1)
    assert immediate.success and immediate.weight == 0
    assert not np.any(immediate.words)
    assert not windowed.success
    assert int(windowed.words[second]) >> bit_b & 1
    assert windowed.status != immediate.status


# Strides that visit some column more than once in an iteration, down to
# strides that come back to a column within the four-step window
REVISITING_STRIDES = (2, 3, 8, 9, 0, 72, 96, 144, 192, 216)


def test_decisions_keep_to_the_syndrome_for_every_stride(code):
    """After every iteration the syndrome of each core is that of its decision words.

    The noise is heavy and the thresholds low, so that a core flips often
    and comes back to flipped bits within the window.
    """
    rng = np.random.default_rng(53)
    codeword = code.encode(random_words(rng, USER_COLUMNS))
    hard, weak = codeword.copy(), np.zeros(BLOCK_COLUMNS, dtype=U64)
    for bit in rng.choice(BLOCK_COLUMNS * CIRCULANT, size=4000, replace=False)[:2000]:
        weak[bit // 64] ^= U64(1 << int(bit % 64))
    for bit in rng.choice(BLOCK_COLUMNS * CIRCULANT, size=600, replace=False):
        hard[bit // 64] ^= U64(1 << int(bit % 64))
    groups = (((2, 3, 8, 9, 72, 216, 1, 5), ((3, 3, 2, 2), (4, 3, 3, 2))),
              ((0, 144, 96, 192), ((2, 2, 2, 2), (2, 2, 2, 2))))
    for strides, thresholds in groups:
        config = model.Config(max_iter=3, bcast_interval=0)
        for index, core in enumerate(config.cores):
            core.start = 31 * index
            core.stride = strides[index % len(strides)]
            core.thresholds = thresholds[index % 2]
            core.w_strong, core.w_weak = 2 + index // 4, 1
        ensemble = model.Ensemble(code, hard, weak, config)
        for iteration in range(3):
            ensemble.iterate(iteration)
            for core in range(NUM_CORES):
                assert np.array_equal(ensemble.syndrome[core], code.syndrome(ensemble.decision[core])), \
                    f"core {core}, stride {config.cores[core].stride}, iteration {iteration}"


@pytest.mark.parametrize("stride", REVISITING_STRIDES)
def test_success_unloads_the_encoded_codeword(code, stride):
    """Codewords with one to three flipped bits, some flagged weak, in columns that core 0 visits."""
    rng = np.random.default_rng([59, stride])
    config = model.Config(max_iter=4, bcast_interval=0)
    for index, core in enumerate(config.cores):
        core.start = 36 * index
        core.stride = stride
        core.thresholds = ((4, 4, 3, 3), (5, 4, 4, 4), (4, 3, 3, 3), (3, 3, 3, 3))[index % 4]
        core.w_strong, core.w_weak = 2 + index % 3, 1
    visited = np.unique(model.schedule(config.cores[0]))
    successes = 0
    for frame in range(6):
        codeword = code.encode(random_words(rng, USER_COLUMNS))
        hard, weak = codeword.copy(), np.zeros(BLOCK_COLUMNS, dtype=U64)
        for error in range(1 + frame % 3):
            column, bit = int(rng.choice(visited)), int(rng.integers(CIRCULANT))
            hard[column] ^= U64(1 << bit)
            if (frame + error) % 2:
                weak[column] ^= U64(1 << bit)
        result = model.decode(code, hard, weak, config)
        if result.success:
            successes += 1
            assert np.array_equal(result.words, codeword[:USER_COLUMNS]), f"frame {frame}"
    assert successes > 0 or stride in (96, 144, 192)


def test_threshold_at_or_below_w_weak_flips_a_corrected_bit_back(code):
    hard = np.zeros(BLOCK_COLUMNS, dtype=U64)
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
    hard[10] = U64(1 << 3)
    weak[10] = U64(1 << 3)
    config = uniform_config(2, 10, 1, (4, 1, 1, 1), w_strong=3, w_weak=1)
    first = model.decode(code, hard, weak, uniform_config(1, 10, 1, (4, 1, 1, 1), 3, 1))
    assert first.success and first.iterations == 1
    ensemble = model.Ensemble(code, hard, weak, config)
    ensemble.iterate(0)
    assert ensemble.weights.tolist() == [0] * NUM_CORES
    ensemble.iterate(1)
    assert (ensemble.weights > 0).all()
    result = model.decode(code, hard, weak, config)
    assert result.iterations == 1 and result.success


def test_winner_is_lowest_weight_then_lowest_index(code):
    rng = np.random.default_rng(11)
    codeword = code.encode(random_words(rng, USER_COLUMNS))
    flips = rng.choice(BLOCK_COLUMNS * CIRCULANT, size=60, replace=False)
    hard = codeword.copy()
    for bit in flips:
        hard[bit // 64] ^= U64(1 << int(bit % 64))
    config = model.Config(max_iter=2, bcast_interval=0)
    config.cores[3].thresholds = (5, 5, 5, 5)
    result = model.decode(code, hard, np.zeros(BLOCK_COLUMNS, dtype=U64), config)
    final = result.boundary_weights[-1]
    assert result.winner == final.index(min(final))
    assert final[3] == result.initial_weight
    assert result.core_weights == [(result.iterations, weight) for weight in final]


def test_broadcast_copies_state_and_recounts(code):
    rng = np.random.default_rng(13)
    codeword = code.encode(random_words(rng, USER_COLUMNS))
    hard = codeword.copy()
    for bit in rng.choice(BLOCK_COLUMNS * CIRCULANT, size=80, replace=False):
        hard[bit // 64] ^= U64(1 << int(bit % 64))
    config = model.Config(max_iter=3, bcast_interval=1)
    config.cores[0].thresholds = (5, 5, 5, 5)
    ensemble = model.Ensemble(code, hard, np.zeros(BLOCK_COLUMNS, dtype=U64), config)
    weights = ensemble.iterate(0)
    sender = int(np.argmin(weights))
    ensemble.broadcast(sender)
    assert weights[0] != weights[sender]
    assert (ensemble.weights == weights[sender]).all()
    assert (ensemble.syndrome == ensemble.syndrome[sender]).all()
    result = model.decode(code, hard, np.zeros(BLOCK_COLUMNS, dtype=U64), config)
    assert result.broadcasts[0] == {"boundary": 1, "sender": sender, "weight": int(weights[sender])}


def test_schedule_wraps_and_reduces_fields():
    columns = model.schedule(model.CoreConfig(start=300, stride=5))
    assert columns[0] == 12 and columns[1] == 17
    assert sorted(columns.tolist()) == list(range(BLOCK_COLUMNS))
    assert model.schedule(model.CoreConfig(start=0, stride=2)).tolist().count(0) == 2


def test_status_word_fields():
    assert model.status_word(False, 5, 3, 0) == (1 << 14) | (5 << 11) | (3 << 7)
    assert model.status_word(False, 7, 15, 300) == (7 << 11) | (15 << 7) | 127
    assert model.status_word(True, 0, 0, 0) == 0x8000


def test_max_iter_zero_runs_one_iteration(code):
    codeword = code.encode(random_words(np.random.default_rng(17), USER_COLUMNS))
    hard = codeword.copy()
    hard[0] ^= U64(0xF)
    config = model.Config(max_iter=0, bcast_interval=0)
    assert model.decode(code, hard, np.zeros(BLOCK_COLUMNS, dtype=U64), config).iterations == 1


# ============================================================================
# Core enable
# ============================================================================


def noisy_hard(code, seed, errors):
    rng = np.random.default_rng(seed)
    codeword = code.encode(random_words(rng, USER_COLUMNS))
    hard = codeword.copy()
    for bit in rng.choice(BLOCK_COLUMNS * CIRCULANT, size=errors, replace=False):
        hard[bit // 64] ^= U64(1 << int(bit % 64))
    return codeword, hard


def masked(config, value):
    config = config.copy()
    config.core_enable = value
    return config


def test_core_enable_register():
    config = model.apply_register_write(model.Config(), model.REG_CORE_ENABLE, 0xFFFF_FF5A)
    assert config.core_enable == 0x5A
    assert config.enabled().tolist() == [False, True, False, True, True, False, True, False]
    zero = model.apply_register_write(config, model.REG_CORE_ENABLE, 0)
    assert zero.core_enable == 0 and zero.enabled().all()
    assert model.Config().core_enable == 0xFF
    assert (model.REG_CORE_ENABLE, 0x5A) in config.register_writes()
    assert all(address != model.REG_CORE_ENABLE for address, _ in model.Config().register_writes())
    rebuilt = model.Config()
    for address, data in config.register_writes():
        rebuilt = model.apply_register_write(rebuilt, address, data)
    assert rebuilt == config


def test_core_enable_kept_by_fabric_reset_only():
    decoder = model.Decoder(model.Code.__new__(model.Code))
    decoder.write(model.REG_DECODE, 0x15)
    decoder.write(model.REG_CORE_ENABLE, 0x7F)
    decoder.fabric_reset()
    assert decoder.read_core_enable() == 0x7F and decoder.config.max_iter == 3
    decoder.write(model.REG_DECODE, 0x15)
    decoder.core_reset()
    assert decoder.read_core_enable() == 0xFF and decoder.config.max_iter == 5


def test_all_enabled_and_zero_mask_decode_alike(code):
    _, hard = noisy_hard(code, 29, 80)
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
    config = model.Config(max_iter=4, bcast_interval=1)
    reference = model.decode(code, hard, weak, config)
    assert reference.broadcasts
    for value in (0xFF, 0x00):
        result = model.decode(code, hard, weak, masked(config, value))
        assert result.status == reference.status
        assert result.boundary_weights == reference.boundary_weights
        assert result.broadcasts == reference.broadcasts
        assert np.array_equal(result.words, reference.words)


def test_disabled_core_never_wins_and_ties_go_to_lowest_enabled(code):
    codeword = code.encode(random_words(np.random.default_rng(31), USER_COLUMNS))
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
    for value, winner in ((0xFE, 1), (0xE0, 5), (0x80, 7), (0x24, 2)):
        result = model.decode(code, codeword, weak, masked(model.Config(), value))
        assert result.winner == winner and result.success and result.iterations == 1
        assert result.status == model.status_word(False, winner, 1, 0)

    _, hard = noisy_hard(code, 37, 70)
    config = model.Config(max_iter=2, bcast_interval=0)
    for index, core in enumerate(config.cores):
        core.thresholds = (4 + index % 2, 3, 3, 3)
    reference = model.decode(code, hard, weak, config)
    final = reference.boundary_weights[-1]
    result = model.decode(code, hard, weak, masked(config, 0xFF & ~(1 << reference.winner)))
    others = [weight if core != reference.winner else 1 << 20 for core, weight in enumerate(final)]
    assert result.winner != reference.winner
    assert result.winner == others.index(min(others))
    assert result.boundary_weights == reference.boundary_weights


def test_only_an_enabled_core_ends_a_decode_early(code):
    _, hard = noisy_hard(code, 41, 8)
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
    config = model.Config(max_iter=3, bcast_interval=0)
    for index, core in enumerate(config.cores):
        core.thresholds = (4, 4, 3, 3) if index == 2 else (15, 15, 15, 15)
    reference = model.decode(code, hard, weak, config)
    assert reference.iterations == 1 and reference.winner == 2 and reference.success
    result = model.decode(code, hard, weak, masked(config, 0xFB))
    assert result.iterations == 3 and not result.success and result.winner == 0
    assert [weights[2] for weights in result.boundary_weights] == [0, 0, 0]
    assert result.core_weights[2] == (1, 0)
    assert result.core_weights[0] == (3, result.weight)


def test_disabled_core_at_weight_zero_reports_no_later_boundary(code):
    hard = np.zeros(BLOCK_COLUMNS, dtype=U64)
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
    hard[10] = U64(1 << 3)
    weak[10] = U64(1 << 3)
    config = uniform_config(3, 10, 1, (4, 1, 1, 1), w_strong=3, w_weak=1)
    config.cores[6].thresholds = (15, 15, 15, 15)
    result = model.decode(code, hard, weak, masked(config, 0x40))
    assert result.iterations == 3 and result.winner == 6 and not result.success
    assert result.core_weights[0] == (1, 0)
    assert result.core_weights[6] == (3, result.initial_weight)
    assert [weights[0] for weights in result.boundary_weights] == [0, 0, 0]


def test_disabled_cores_take_broadcasts(code):
    _, hard = noisy_hard(code, 43, 60)
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
    config = model.Config(max_iter=2, bcast_interval=1)
    for index, core in enumerate(config.cores):
        if index not in (3, 6):
            core.thresholds = (15, 15, 15, 15)
    result = model.decode(code, hard, weak, masked(config, 0x48))
    first, second = result.boundary_weights
    sender = result.broadcasts[0]["sender"]
    assert sender in (3, 6) and first[sender] < result.initial_weight
    for core in range(NUM_CORES):
        if core not in (3, 6):
            assert first[core] == result.initial_weight
            assert second[core] == first[sender]


def test_one_enabled_core_decodes_without_broadcasts(code):
    _, hard = noisy_hard(code, 47, 90)
    weak = np.zeros(BLOCK_COLUMNS, dtype=U64)
    config = model.Config(max_iter=4, bcast_interval=1)
    config.cores[5].thresholds = (5, 4, 4, 3)
    quiet = config.copy()
    quiet.bcast_interval = 0
    for value in (0x01, 0x20, 0x80):
        result = model.decode(code, hard, weak, masked(config, value))
        alone = model.decode(code, hard, weak, masked(quiet, value))
        assert result.broadcasts == []
        assert result.winner == value.bit_length() - 1
        assert result.status == alone.status
        assert result.boundary_weights == alone.boundary_weights
        assert np.array_equal(result.words, alone.words)
    assert model.decode(code, hard, weak, masked(config, 0x21)).broadcasts


# ============================================================================
# Ports
# ============================================================================


def test_framing_errors_and_recovery(code):
    rng = np.random.default_rng(19)
    codewords = [code.encode(random_words(rng, USER_COLUMNS)) for _ in range(2)]
    good = good_frame(codewords[0])
    other = good_frame(codewords[1])
    stream = []
    for frame in (good[:287], good, good + good[:1], other, good + other, other):
        stream += [(data, 1 if index == len(frame) - 1 else 0) for index, data in enumerate(frame)]
    decoder = model.Decoder(code)
    results = decoder.stream(stream)
    assert [result["frame_error"] for result in results] == [True, False, True, False, True, False]
    for result in results[0::2]:
        assert result["host"] == [(1, 0x8000, 0)]
    for result, codeword in zip(results[1::2], (codewords[0], codewords[1], codewords[1])):
        assert [data for _, _, data in result["host"]] == [int(word) for word in codeword[:USER_COLUMNS]]
        assert [last for last, _, _ in result["host"]] == [0] * 255 + [1]
    assert decoder.frame_error_seen


def test_loader_forms_hard_and_weak():
    lower, upper = 0x00FF_0000_1234_5678, 0x00F0_0000_1234_0000
    hard, weak = model.split_beat(lower | (upper << 64))
    assert hard == lower and weak == lower ^ upper


def test_register_writes_round_trip():
    config = model.Config(max_iter=5, bcast_interval=3)
    config.cores[6] = model.CoreConfig(start=100, stride=29, thresholds=(6, 5, 4, 3), w_strong=7, w_weak=2)
    rebuilt = model.Config()
    for address, data in config.register_writes():
        rebuilt = model.apply_register_write(rebuilt, address, data)
    assert rebuilt == config
    assert (model.REG_CORE_BASE + 16 * 6 + 4, 0x0027_3456) in config.register_writes()


# ============================================================================
# Committed cases
# ============================================================================


@pytest.mark.parametrize("name", ["workload", "early", "bcast", "framing", "basic", "config_race"])
def test_case_files_agree_with_model(code, name):
    folder = CASES_DIR / name
    for path in folder.iterdir():
        assert path.read_text().startswith("// generated by model/make_cases.py\n"), path.name
    beats = model.read_case_frames(folder / "frames.hex")
    assert len(beats) == model.read_hex(folder / "frames_count.hex")[0]
    variants = [("config.hex", "")]
    if (folder / "config_b.hex").exists():
        variants.append(("config_b.hex", "_b"))
    config = model.Config()
    for config_file, suffix in variants:
        config = model.read_case_config(folder / config_file, config)
        decoder = model.Decoder(code, config)
        host = []
        weights = []
        boundaries = []
        registers = []
        for result in decoder.stream(beats):
            host += [(last << 80) | (status << 64) | data for last, status, data in result["host"]]
            if result["frame_error"]:
                registers.append(result["status"])
                continue
            decoded = result["decode"]
            registers.append((decoded.weight << 16) | decoded.status)
            weights += [(k << 16) | weight for k, weight in result["core_weight"]]
            for boundary, values in enumerate(decoded.boundary_weights, start=1):
                boundaries += [(boundary << 16) | value for value in values]
        assert host == model.read_hex(folder / f"expect_host{suffix}.hex")
        assert weights == model.read_hex(folder / f"expect_weights{suffix}.hex")
        assert boundaries == model.read_hex(folder / f"expect_boundaries{suffix}.hex")
        assert registers == model.read_hex(folder / f"expect_result{suffix}.hex")
    assert len(host) == model.read_hex(folder / "expect_count.hex")[0]


@pytest.mark.parametrize("name", ["winner", "single", "zero", "race", "fault", "reset", "wait"])
def test_enable_case_files_agree_with_model(code, name):
    folder = CASES_DIR / "enable" / name
    for path in folder.iterdir():
        assert path.read_text().startswith("// generated by model/make_cases.py\n"), path.name
    beats = model.read_case_frames(folder / "frames.hex")
    frames = model.frames_of(beats)
    config = model.read_case_config(folder / "config.hex")
    suffixes = [""] + (["_b"] if (folder / "masks_b.hex").exists() else [])
    for suffix in suffixes:
        masks = model.read_hex(folder / f"masks{suffix}.hex")
        assert len(masks) == len(frames)
        decoder = model.Decoder(code, config.copy())
        host = []
        weights = []
        for frame, value in zip(frames, masks):
            decoder.write(model.REG_CORE_ENABLE, value)
            result = decoder.frame(frame)
            host += [(last << 80) | (status << 64) | data for last, status, data in result["host"]]
            weights += [(k << 16) | weight for k, weight in result["core_weight"]]
            enabled = value or model.ALL_CORES
            assert (enabled >> result["decode"].winner) & 1
        assert host == model.read_hex(folder / f"expect_host{suffix}.hex")
        assert weights == model.read_hex(folder / f"expect_weights{suffix}.hex")
