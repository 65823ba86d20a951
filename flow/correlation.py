#!/usr/bin/env python3
# ============================================================================
# correlation.py : final timing against sign-off, both levels
# ============================================================================

import argparse
import hashlib
import json
import sys
from pathlib import Path

COLUMNS = [
    ("flow", "Flow extraction"),
    ("final", "Final extraction"),
    ("signoff_timer", "Final, sign-off's timer"),
]


def fail(message):
    sys.exit(f"correlation: {message}")


def read_run(path):
    if not path.is_file():
        fail(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "spef":
            figures["spef"] = fields[1]
        elif fields[0] in ("setup", "hold") and len(fields) == 4:
            try:
                figures[fields[0]] = (float(fields[1]), fields[2], fields[3])
            except ValueError:
                fail(f"{path}: unparsed line: {line}")
        else:
            fail(f"{path}: unparsed line: {line}")
    for check in ("spef", "setup", "hold"):
        if check not in figures:
            fail(f"{path}: no {check} line")
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def worst_paths(table):
    # Sign-off's endpoint table: slack, side, role, port, slack (ns), end, start
    if not table.is_file():
        fail(f"missing {table}")
    worst = {}
    with open(table) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{table}: unparsed line: {line.strip()}")
            side, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, start, end)
    for side in ("max", "min"):
        if side not in worst:
            fail(f"{table}: no {side} endpoint")
    return {"setup": worst["max"][1:], "hold": worst["min"][1:]}


def read_signoff(folder, level, build, mode, corners):
    report_file = folder / level / "report.json"
    if not report_file.is_file():
        fail(f"missing {report_file}")
    report = json.loads(report_file.read_text())
    # Sign-off must have judged this very DEF.
    def_key = f"build/{level}/6_final.def"
    signed = (report.get("inputs") or {}).get(def_key)
    if signed is None:
        fail(f"{report_file} lists no {def_key}")
    if signed != sha256(build / level / "6_final.def"):
        fail(f"{report_file} judged another {def_key} than {build / level / '6_final.def'}")
    figures = report.get("figures") or {}
    result = {}
    for corner in corners:
        entry = {}
        paths = worst_paths(folder / level / "timing" / mode / corner / "sta.tsv")
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"{report_file} has no figure {key}")
            entry[check] = (figures[key] * 1000.0, *paths[check])
        result[corner] = entry
    return report_file, result


def main():
    parser = argparse.ArgumentParser(description="Correlation table of the final timing with sign-off")
    parser.add_argument("--results", required=True, help="folder of the correlation sessions, a subfolder a level")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, a subfolder a level")
    parser.add_argument("--build", required=True, help="build folder holding each level's 6_final.def")
    parser.add_argument("--levels", nargs="+", default=["bfd_core", "bfd_top"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limit", type=float, default=3.0, help="agreement of final extraction and sign-off, ps")
    args = parser.parse_args()

    results = Path(args.results)
    build = Path(args.build)
    rows = []
    apart = []
    sources = []
    for level in args.levels:
        report_file, signoff = read_signoff(Path(args.signoff), level, build, args.mode, args.corners)
        sources.append(f"{level}: {report_file}")
        for corner in args.corners:
            runs = {key: read_run(results / level / f"{key}_{corner}.tsv") for key, _ in COLUMNS}
            for check in ("setup", "hold"):
                values = [runs[key][check][0] for key, _ in COLUMNS] + [signoff[corner][check][0]]
                gap = runs["final"][check][0] - signoff[corner][check][0]
                rows.append([level, corner, check] + [f"{round(value, 1) + 0.0:+.1f}" for value in values + [gap]])
                if abs(gap) > args.limit:
                    apart.append((level, corner, check, gap, runs["final"][check], runs["signoff_timer"][check],
                                  signoff[corner][check]))

    header = ["Level", "Corner", "Check"] + [title for _, title in COLUMNS] + ["Sign-off", "Final - sign-off"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Worst slack in ps, {args.mode} mode, every check type. Sign-off reports:")
    for source in sources:
        print(f"  {source}")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    if not apart:
        print(f"Final extraction and sign-off agree within {args.limit:g} ps everywhere.")
    for level, corner, check, gap, final, timer, signed in apart:
        print(f"{level} {corner} {check}: final extraction {final[0]:+.1f} ps, sign-off {signed[0]:+.1f} ps, "
              f"{abs(gap):.1f} ps apart (limit {args.limit:g} ps)")
        print(f"  final extraction:        {final[1]} -> {final[2]}")
        print(f"  final, sign-off's timer: {timer[0]:+.1f} ps, {timer[1]} -> {timer[2]}")
        print(f"  sign-off:                {signed[1]} -> {signed[2]}")


if __name__ == "__main__":
    main()
