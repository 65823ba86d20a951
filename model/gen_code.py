#!/usr/bin/env python3
# ============================================================================
# gen_code.py : quasi-cyclic code generator and matrix package writer
# ============================================================================

import argparse
import pathlib
import re
import sys

import numpy as np

CIRCULANT = 64
BLOCK_COLUMNS = 288
USER_COLUMNS = 256
PARITY_COLUMNS = BLOCK_COLUMNS - USER_COLUMNS
ROW_GROUPS = 4
ROWS_PER_GROUP = 8
COLUMNS_PER_ROW = BLOCK_COLUMNS // ROWS_PER_GROUP
CHECKS = ROW_GROUPS * ROWS_PER_GROUP * CIRCULANT

BASE_SEED = 1
MAX_ATTEMPTS = 200

REPO = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPO / "rtl" / "bfd_matrix_pkg.sv"

# ============================================================================
# GF(2) elimination
# ============================================================================


def packed_to_ints(matrix):
    """Packed rows (bit b in word b // 64) as Python integers (bit b)."""
    return [int.from_bytes(row.tobytes(), "little") for row in np.ascontiguousarray(matrix, dtype="<u8")]


def gf2_basis(vectors, pivot_mask=None):
    """Echelon basis keyed by its top bit, found by reducing every vector in turn.

    Only the bits in pivot_mask choose pivots, so extra high bits can carry the
    combination of input rows that each basis vector is.
    """
    basis = {}
    for vector in vectors:
        while True:
            key = vector if pivot_mask is None else vector & pivot_mask
            if not key:
                break
            top_bit = key.bit_length() - 1
            other = basis.get(top_bit)
            if other is None:
                basis[top_bit] = vector
                break
            vector ^= other
    return basis


def gf2_rank(matrix):
    return len(gf2_basis(packed_to_ints(matrix)))


# ============================================================================
# Expanded matrices
# ============================================================================


def expand_columns(rows, shifts, columns):
    """Packed bit rows of H restricted to the given block columns, in order."""
    words = len(columns)
    matrix = np.zeros((CHECKS, words), dtype=np.uint64)
    bits = np.arange(CIRCULANT)
    for position, column in enumerate(columns):
        for group in range(ROW_GROUPS):
            block_row = group * ROWS_PER_GROUP + int(rows[group, column])
            checks = block_row * CIRCULANT + (bits + int(shifts[group, column])) % CIRCULANT
            matrix[checks, position] |= np.uint64(1) << bits.astype(np.uint64)
    return matrix


def parity_matrix(rows, shifts):
    return expand_columns(rows, shifts, range(USER_COLUMNS, BLOCK_COLUMNS))


def full_matrix(rows, shifts):
    return expand_columns(rows, shifts, range(BLOCK_COLUMNS))


# ============================================================================
# Four-cycle check
# ============================================================================


def four_cycles(rows, shifts):
    """All (c1, c2, g, h) with a 4-cycle through block columns c1 < c2."""
    found = []
    first, second = np.triu_indices(BLOCK_COLUMNS, k=1)
    for g in range(ROW_GROUPS):
        for h in range(g + 1, ROW_GROUPS):
            share = (rows[g, first] == rows[g, second]) & (rows[h, first] == rows[h, second])
            delta_g = (shifts[g, first] - shifts[g, second]) % CIRCULANT
            delta_h = (shifts[h, first] - shifts[h, second]) % CIRCULANT
            for index in np.nonzero(share & (delta_g == delta_h))[0]:
                found.append((int(first[index]), int(second[index]), g, h))
    return found


def row_weights(rows):
    return np.array([np.bincount(rows[g], minlength=ROWS_PER_GROUP) for g in range(ROW_GROUPS)])


# ============================================================================
# Construction
# ============================================================================


def draw_tables(rng):
    """Balanced row placement, then shifts column by column with no 4-cycle.

    Returns None when a column runs out of legal shifts.
    """
    rows = np.stack([rng.permutation(np.repeat(np.arange(ROWS_PER_GROUP), COLUMNS_PER_ROW))
                     for _ in range(ROW_GROUPS)]).astype(np.int64)
    shifts = np.zeros((ROW_GROUPS, BLOCK_COLUMNS), dtype=np.int64)
    used = {}
    for column in range(BLOCK_COLUMNS):
        row = [int(rows[g, column]) for g in range(ROW_GROUPS)]
        shift = [int(rng.integers(CIRCULANT))]
        for g in range(1, ROW_GROUPS):
            forbidden = set()
            for h in range(g):
                for delta in used.get((g, h, row[g], row[h]), ()):
                    forbidden.add((shift[h] + delta) % CIRCULANT)
            choices = [value for value in range(CIRCULANT) if value not in forbidden]
            if not choices:
                return None
            shift.append(choices[int(rng.integers(len(choices)))])
        for g in range(1, ROW_GROUPS):
            for h in range(g):
                used.setdefault((g, h, row[g], row[h]), set()).add((shift[g] - shift[h]) % CIRCULANT)
        shifts[:, column] = shift
    return rows, shifts


def base_rank(rows, columns):
    """GF(2) rank of the 0/1 base matrix of the given block columns."""
    vectors = []
    for group in range(ROW_GROUPS):
        for row in range(ROWS_PER_GROUP):
            members = [position for position, column in enumerate(columns) if rows[group, column] == row]
            vectors.append(sum(1 << position for position in members))
    return len(gf2_basis(vectors))


RANK_BOUND = CHECKS - (ROW_GROUPS - 1)


def generate(verbose=False):
    """Try seeds BASE_SEED, BASE_SEED + 1, ... until the parity part reaches the rank bound.

    The rows of each group add up to the all-ones word, so the rank of H is at
    most RANK_BOUND, and a parity part of that rank spans the column space of H.
    The base matrix of the parity part must then have rank 29, which rules out
    most seeds before the expanded matrix is reduced.
    """
    parity_columns = list(range(USER_COLUMNS, BLOCK_COLUMNS))
    for attempt in range(MAX_ATTEMPTS):
        seed = BASE_SEED + attempt
        tables = draw_tables(np.random.default_rng(seed))
        if tables is None:
            if verbose:
                print(f"seed {seed}: no legal shift left")
            continue
        rows, shifts = tables
        if base_rank(rows, parity_columns) < ROW_GROUPS * ROWS_PER_GROUP - (ROW_GROUPS - 1):
            if verbose:
                print(f"seed {seed}: parity base matrix is rank deficient")
            continue
        parity_rank = gf2_rank(parity_matrix(rows, shifts))
        if verbose:
            print(f"seed {seed}: rank of parity part {parity_rank}")
        if parity_rank == RANK_BOUND:
            full_rank = gf2_rank(full_matrix(rows, shifts))
            if full_rank != parity_rank:
                raise RuntimeError(f"seed {seed}: rank of H {full_rank} exceeds the bound")
            return {"seed": seed, "rows": rows, "shifts": shifts, "rank": full_rank}
    raise RuntimeError(f"no seed in {BASE_SEED}..{BASE_SEED + MAX_ATTEMPTS - 1} gives a full-rank parity part")


def check_tables(rows, shifts):
    """Structural faults of a table as a list of messages (empty when sound)."""
    faults = []
    if rows.shape != (ROW_GROUPS, BLOCK_COLUMNS) or shifts.shape != (ROW_GROUPS, BLOCK_COLUMNS):
        return ["table has the wrong shape"]
    if rows.min() < 0 or rows.max() >= ROWS_PER_GROUP:
        faults.append("row index out of range")
    if shifts.min() < 0 or shifts.max() >= CIRCULANT:
        faults.append("shift out of range")
    weights = row_weights(rows)
    if not (weights == COLUMNS_PER_ROW).all():
        faults.append(f"block row weights are not all {COLUMNS_PER_ROW}: {weights.tolist()}")
    for c1, c2, g, h in four_cycles(rows, shifts):
        faults.append(f"4-cycle between columns {c1} and {c2} in groups {g} and {h}")
    return faults


# ============================================================================
# Package text
# ============================================================================


def column_entry(rows, shifts, column):
    entry = 0
    for group in range(ROW_GROUPS):
        field = (int(rows[group, column]) << 6) | int(shifts[group, column])
        entry |= field << (9 * group)
    return entry


def package_text(code):
    rows, shifts = code["rows"], code["shifts"]
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// bfd_matrix_pkg.sv : base matrix, generated by model/gen_code.py, do not edit",
        rule,
        "",
        f"// Seed {code['seed']}, rank of H {code['rank']}",
        "",
        "package bfd_matrix_pkg;",
        "",
        "  // Entry {r3, s3, r2, s2, r1, s1, r0, s0}, row index 3 bits, shift 6 bits",
        "  function automatic logic [35:0] column_entry(input logic [8:0] c);",
        "    logic [35:0] entry;",
        "    case (c)",
    ]
    for column in range(BLOCK_COLUMNS):
        label = f"9'd{column}"
        lines.append(f"      {label:<7} : entry = 36'h{column_entry(rows, shifts, column):09x};")
    lines += [
        "      default : entry = 36'h000000000;",
        "    endcase",
        "    return entry;",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


ENTRY_PATTERN = re.compile(r"^\s*9'd(\d+)\s*:\s*entry\s*=\s*36'h([0-9a-fA-F_]+)\s*;", re.MULTILINE)


def parse_package(text):
    """Row and shift tables (4 x 288) read back from a package text."""
    rows = np.full((ROW_GROUPS, BLOCK_COLUMNS), -1, dtype=np.int64)
    shifts = np.full((ROW_GROUPS, BLOCK_COLUMNS), -1, dtype=np.int64)
    for match in ENTRY_PATTERN.finditer(text):
        column = int(match.group(1))
        entry = int(match.group(2).replace("_", ""), 16)
        if column >= BLOCK_COLUMNS:
            continue
        for group in range(ROW_GROUPS):
            field = (entry >> (9 * group)) & 0x1FF
            rows[group, column] = field >> 6
            shifts[group, column] = field & 0x3F
    if (rows < 0).any():
        raise ValueError("package misses entries for some columns")
    return rows, shifts


def load_package(path=PACKAGE_PATH):
    return parse_package(pathlib.Path(path).read_text())


# ============================================================================
# Command line
# ============================================================================


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the code and rtl/bfd_matrix_pkg.sv")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in memory and fail if the committed package differs")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE_PATH)
    args = parser.parse_args(argv)

    code = generate(verbose=True)
    faults = check_tables(code["rows"], code["shifts"])
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        return 1
    print(f"seed {code['seed']}, rank of H {code['rank']}, no 4-cycle, every block row has {COLUMNS_PER_ROW} columns")

    text = package_text(code)
    if args.check:
        if not args.output.exists():
            print(f"FAIL {args.output} is missing")
            return 1
        committed = args.output.read_text()
        if committed != text:
            print(f"FAIL {args.output} differs from a fresh generation")
            return 1
        committed_faults = check_tables(*parse_package(committed))
        for fault in committed_faults:
            print(f"FAULT {fault}")
        if committed_faults:
            return 1
        print(f"PASS {args.output} matches a fresh generation")
        return 0

    args.output.write_text(text)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
