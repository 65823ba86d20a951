#!/usr/bin/env python3
# ============================================================================
# gap_table.py : failing endpoints of both levels sorted by class
# ============================================================================

import argparse
import collections
import os
import re
import statistics
import sys

MODES = ("func", "mbist")
CORNERS = ("SS", "FF")

# Top port groups by interface
INTERFACES = (
    ("rd_", "flash read"),
    ("host_", "host output"),
    ("fw_", "pass-through"),
    ("ahb_", "AHB-Lite"),
    ("scan_", "scan"),
)

# Planned macro pin arrival after the register mean at SS
PLANNED_OFFSET = 15.0


def read_records(path):
    if not os.path.isfile(path):
        sys.exit(f"gap_table: {path} is missing")
    records = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["record", "check", "slack_ps"]:
            sys.exit(f"gap_table: {path} has no gap header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in ("path", "macro", "clock") or len(fields) < 5:
                sys.exit(f"gap_table: {path}:{number} unparsed: {line.strip()}")
            records.append(fields)
    return records


def is_port(name):
    return "/" not in name


def port_name(name):
    return re.sub(r"\[.*", "", name)


def unit(name):
    head = name.split("/")[0]
    return head.split(".")[0]


def interface(name):
    base = port_name(name)
    for prefix, label in INTERFACES:
        if base.startswith(prefix):
            return label
    return "other"


def partition_class(start, end):
    if "u_macro/" in end:
        return "macro input"
    if "u_macro/" in start:
        return "macro output"
    if end.endswith("u_icg/ENA"):
        return "gate enable"
    if is_port(start) or is_port(end):
        return "partition port " + ("input" if is_port(start) else "output")
    return f"internal {unit(start)} to {unit(end)}"


def top_class(start, end):
    if is_port(start):
        return f"top port {interface(start)} in ({port_name(start)})"
    if is_port(end):
        return f"top port {interface(end)} out ({port_name(end)})"
    if re.match(r"u_core\d", unit(start)) or re.match(r"u_core\d", unit(end)):
        return f"partition pins {unit(start)} to {unit(end)}"
    return f"top internal {unit(start)} to {unit(end)}"


def flat_class(start, end):
    core_start = re.match(r"u_core\d+$", start.split("/")[0]) if "/" in start else None
    core_end = re.match(r"u_core\d+$", end.split("/")[0]) if "/" in end else None
    if core_start and core_end and core_start.group(0) == core_end.group(0):
        inner_start = start.split("/", 1)[1]
        inner_end = end.split("/", 1)[1]
        return "flat in partition: " + partition_class(inner_start, inner_end)
    if core_start and is_port(end):
        return f"flat partition to top port ({port_name(end)})"
    if is_port(start) and core_end:
        return f"flat top port to partition ({port_name(start)})"
    if core_start or core_end:
        return "flat across levels"
    return "flat in top: " + top_class(start, end)


def normalize(name):
    # Copies and bit indices fold into one class row
    return re.sub(r"u_core\d", "u_coreN", re.sub(r"\[\d+\]", "[*]", name))


def tabulate(records, classify, check):
    rows = collections.defaultdict(list)
    for fields in records:
        if fields[0] != "path" or fields[1] != check:
            continue
        rows[classify(fields[3], fields[4])].append((float(fields[2]), fields[3], fields[4]))
    return rows


def clock_means(records):
    registers, macros, gates = [], {}, {}
    for fields in records:
        if fields[0] != "clock":
            continue
        arrival = float(fields[2])
        if fields[1] == "ICG":
            gates[fields[3]] = arrival
        elif fields[1].startswith("fake"):
            macros[fields[3]] = arrival
        elif not fields[1].startswith("bfd_core"):
            registers.append(arrival)
    if not registers:
        sys.exit("gap_table: no register clock arrivals")
    return statistics.mean(registers), min(registers), max(registers), macros, gates


def macro_rows(records, register_mean, macros):
    # Macro inputs are captured earlier by the move of their macro's clock
    # and keep or shed their hold buffers; outputs launch earlier by it; an
    # enable is captured at its gate, which moves by the same amount.
    planned = register_mean + PLANNED_OFFSET
    moves = {}
    for pin, arrival in macros.items():
        moves[pin.split("/u_macro")[0].split(".u_macro")[0]] = arrival - planned
    rows = []
    for fields in records:
        if fields[0] != "macro":
            continue
        slack = float(fields[2])
        start, end = fields[3], fields[4]
        hold_buffers = float(fields[7]) if len(fields) > 7 and fields[7] != "-" else 0.0
        owner = (end if end.endswith("ENA") or "u_macro/" in end else start).split(".u_")[0]
        move = moves.get(owner)
        if move is None:
            sys.exit(f"gap_table: no macro clock for {owner}")
        if end.endswith("ENA"):
            kind = "gate enable"
            kept = slack - move
            shed = kept + hold_buffers
        elif "u_macro/" in end:
            kind = "macro input"
            kept = slack - move
            shed = kept + hold_buffers
        else:
            kind = "macro output"
            kept = slack + move
            shed = kept
        rows.append((kind, owner, slack, move, hold_buffers, kept, shed, start, end))
    return rows


def write_counts(out, title, rows):
    out.write(f"\n{title}\n\n")
    if not rows:
        out.write("   none\n")
        return
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    out.write("   * - Class\n     - Endpoints\n     - Worst (ps)\n     - Worst path\n")
    for label, paths in sorted(rows.items(), key=lambda item: min(p[0] for p in item[1])):
        worst = min(paths)
        out.write(f"   * - {normalize(label)}\n     - {len(paths)}\n     - {worst[0]:.1f}\n"
                  f"     - ``{worst[1]}`` to ``{worst[2]}``\n")


def main():
    parser = argparse.ArgumentParser(description="Sort failing endpoints of a routed design by class.")
    parser.add_argument("--gap", required=True, help="folder of LEVEL_MODE_CORNER.tsv and flat_MODE_CORNER.tsv")
    parser.add_argument("--title", default="Gap")
    args = parser.parse_args()

    out = sys.stdout
    out.write(f"{args.title}\n{'=' * len(args.title)}\n")
    for mode in MODES:
        for corner in CORNERS:
            core = read_records(os.path.join(args.gap, f"bfd_core_{mode}_{corner}.tsv"))
            top = read_records(os.path.join(args.gap, f"bfd_top_{mode}_{corner}.tsv"))
            flat = read_records(os.path.join(args.gap, f"flat_{mode}_{corner}.tsv"))
            for check in ("setup", "hold"):
                write_counts(out, f"{mode} {corner} {check}: partition", tabulate(core, partition_class, check))
                write_counts(out, f"{mode} {corner} {check}: top", tabulate(top, top_class, check))
                write_counts(out, f"{mode} {corner} {check}: flat", tabulate(flat, flat_class, check))

    for corner in CORNERS:
        core = read_records(os.path.join(args.gap, f"bfd_core_func_{corner}.tsv"))
        top = read_records(os.path.join(args.gap, f"bfd_top_func_{corner}.tsv"))
        core_mean, core_min, core_max, macros, gates = clock_means(core)
        top_mean, top_min, top_max, _, _ = clock_means(top)
        pins = [float(f[2]) for f in top if f[0] == "clock" and f[1].startswith("bfd_core")]
        if len(pins) != 8:
            sys.exit(f"gap_table: {len(pins)} partition clock pins at {corner}, not 8")
        out.write(f"\nClock arrivals at {corner} (ps, midway between early and late)\n\n")
        out.write(f"   partition registers: mean {core_mean:.1f}, {core_min:.1f} to {core_max:.1f}\n")
        out.write(f"   partition clock pins at the top: mean {statistics.mean(pins):.1f}, "
                  f"{min(pins):.1f} to {max(pins):.1f}\n")
        out.write(f"   partition registers seen from the top: mean {statistics.mean(pins) + core_mean:.1f}\n")
        out.write(f"   top registers: mean {top_mean:.1f}, {top_min:.1f} to {top_max:.1f}\n")
        flat = read_records(os.path.join(args.gap, f"flat_func_{corner}.tsv"))
        flat_top = [float(f[2]) for f in flat if f[0] == "clock" and not f[3].startswith("u_core")
                    and not f[1].startswith("fake")]
        flat_core = [float(f[2]) for f in flat if f[0] == "clock" and f[3].startswith("u_core")
                     and not f[1].startswith("fake")]
        if not flat_top or not flat_core:
            sys.exit(f"gap_table: no flat clock arrivals at {corner}")
        out.write(f"   flat: top registers mean {statistics.mean(flat_top):.1f}, partition registers mean "
                  f"{statistics.mean(flat_core):.1f} (offset {statistics.mean(flat_core) - statistics.mean(flat_top):+.1f}), "
                  f"all {statistics.mean(flat_top + flat_core):.1f}\n")
        for pin, arrival in sorted(macros.items()):
            out.write(f"   {pin}: {arrival:.1f} ({arrival - core_mean:+.1f} against the register mean)\n")
        for pin, arrival in sorted(gates.items()):
            out.write(f"   {pin}: {arrival:.1f} ({arrival - core_mean:+.1f})\n")

        if corner != "SS":
            continue
        rows = macro_rows(core, core_mean, macros)
        out.write(f"\nMacro paths and gate enables, func SS, planned macro pin at the register mean "
                  f"+{PLANNED_OFFSET:.0f} ps\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Class\n     - Macro\n     - Slack (ps)\n     - Clock move (ps)\n"
                  "     - Hold buffers (ps)\n     - Planned, buffers kept\n     - Planned, buffers shed\n")
        worst = {}
        for row in rows:
            key = (row[0], row[1])
            if key not in worst or row[5] < worst[key][5]:
                worst[key] = row
        for row in sorted(worst.values(), key=lambda r: r[5]):
            kind, owner, slack, move, hold_buffers, kept, shed, start, end = row
            out.write(f"   * - {kind}\n     - {owner}\n     - {slack:.1f}\n     - {-move:.1f}\n"
                      f"     - {hold_buffers:.1f}\n     - {kept:.1f}\n     - {shed:.1f}\n")


if __name__ == "__main__":
    main()
