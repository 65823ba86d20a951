#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off views of one level, headers and manifest
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "mbist", "shift")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "rtl",
                                  "constraints", "flow", "tools", "Makefile"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return f"{head} with local changes" if changes else head


def rule_models(rules):
    """Number of models in an extraction rules file"""
    with open(rules) as stream:
        for line in stream:
            match = re.match(r"\s*DensityRate\s+(\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"handoff.py: no DensityRate line in {rules}")


def corner_conditions(liberty):
    """Voltage and temperature of a Liberty view, from its nominal values"""
    with open(liberty) as stream:
        text = stream.read(8192)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"handoff.py: no nominal voltage or temperature in {liberty}")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C"


def header_lines(name, title, fields, notes):
    lines = [f"{name} : {title}", "", "Generated file: rebuild it with make handoff."]
    lines += [f"{key:<12} {value}" for key, value in fields]
    lines.append(f"{'Copied by':<12} make handoff, flow/handoff.py, which added this header")
    if notes:
        lines.append("")
        lines += notes
    return lines


def comment(lines, style):
    if style == "/*":
        return "/*\n" + "".join(f" * {line}".rstrip() + "\n" for line in lines) + " */\n"
    return "".join(f"{style} {line}".rstrip() + "\n" for line in lines)


def write_with_header(source, target, header):
    with open(target, "w") as out:
        out.write(header)
        out.write("\n")
        with open(source) as stream:
            shutil.copyfileobj(stream, out, 1 << 20)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    parser.add_argument("--stage", required=True, help="prefix of the level's make targets (core, top)")
    parser.add_argument("--final-script", required=True, help="stage script that writes the netlist")
    parser.add_argument("--block-gds", nargs="*", default=[], help="layouts of hardened blocks merged into the GDS")
    args = parser.parse_args()

    level = args.level
    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    revision = commit()
    odb = build / "6_final.odb"
    spef = build / "6_final.spef"
    made = {}

    for needed in [odb, spef, build / "6_final.v", build / "6_final.gds", build / "views" / f"{level}.lef"] + \
                  [build / "views" / f"{level}_{corner}.lib" for corner in CORNERS] + \
                  [out / f"{level}.{mode}.sdc" for mode in MODES]:
        if not needed.is_file():
            sys.exit(f"handoff.py: missing {needed}")

    # ------------------------------------------------------------------------
    # GDS, which has no comments: its provenance is in the manifest
    # ------------------------------------------------------------------------

    name = f"{level}.gds"
    shutil.copyfile(build / "6_final.gds", out / name)
    made[name] = f"make {args.stage}-gds, flow/gds.py, from {' and '.join([str(build / '6_final.def')] + args.block_gds)}"

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------

    name = f"{level}.lef"
    fields = [("Made by", f"make {args.stage}-views, flow/views.tcl, commit {revision}"),
              ("Database", str(odb)),
              ("Corner", "none (written in the SS session; an abstract holds no timing)")]
    write_with_header(build / "views" / name, out / name,
                      comment(header_lines(name, f"{level} abstract", fields, []), "#"))
    made[name] = f"make {args.stage}-views, flow/views.tcl, from {odb}"

    # ------------------------------------------------------------------------
    # Timing views, one session a corner
    # ------------------------------------------------------------------------

    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        source = build / "views" / name
        fields = [("Made by", f"make {args.stage}-views, flow/views.tcl, commit {revision}"),
                  ("Database", f"{odb}, {spef}"),
                  ("Corner", f"{corner} ({corner_conditions(source)})"),
                  ("Mode", "func")]
        notes = ["Written in a session with this corner alone, with the port drivers",
                 "left out of the constraints, so the chip adds its own."]
        write_with_header(source, out / name,
                          comment(header_lines(name, f"{level} timing view, {corner} corner", fields, notes), "/*"))
        made[name] = f"make {args.stage}-views, flow/views.tcl, corner {corner}, from {odb}"

    # ------------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------------

    name = f"{level}.v"
    fields = [("Made by", f"make {args.stage}-final, {args.final_script}, commit {revision}"),
              ("Database", str(odb)),
              ("Corner", "none")]
    notes = ["Fillers and taps are kept, as in the layout. They have no Liberty, so a",
             "timer takes them as empty boxes."]
    write_with_header(build / "6_final.v", out / name,
                      comment(header_lines(name, f"{level} routed netlist", fields, notes), "//"))
    made[name] = f"make {args.stage}-final, {args.final_script}, from {odb}"

    # ------------------------------------------------------------------------
    # Parasitics, one file a corner
    # ------------------------------------------------------------------------

    # The kit ships one set of extraction rules with a single model, so the
    # three files hold the same extraction. The header says so, to keep
    # a reader from taking them for corner extractions. Rules with more
    # models stop the hand-off until each corner is extracted on its own.
    rules = Path(os.environ["PLATFORM_DIR"]) / "rcx_patterns.rules"
    models = rule_models(rules)
    if models != 1:
        sys.exit(f"handoff.py: {rules} holds {models} models, so each corner needs its own extraction")
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        fields = [("Made by", f"make handoff, flow/reference_spef.tcl, commit {revision}"),
                  ("Database", str(build / "6_final.def")),
                  ("Rules", f"{rules}, its only model, as sign-off extracts"),
                  ("Corner", f"{corner}, to be read with {level}_{corner}.lib")]
        notes = ["The ASAP7 kit has a single set of extraction rules, with no minimum or",
                 "maximum RC variant, so the SS, TT and FF files hold the same",
                 "extraction. Only the Liberty read with each differs."]
        write_with_header(spef, out / name,
                          comment(header_lines(name, f"{level} parasitics, {corner} corner", fields, notes), "//"))
        made[name] = f"make handoff, flow/reference_spef.tcl, {rules.name}, from {build / '6_final.def'}"

    # ------------------------------------------------------------------------
    # Constraints, already flattened by flow/handoff_sdc.tcl
    # ------------------------------------------------------------------------

    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        made[name] = f"make handoff, flow/handoff_sdc.tcl, mode {mode}, from constraints/{level}.{mode}.sdc"

    # ------------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------------

    manifest = f"{level}.manifest"
    for stale in out.iterdir():
        if stale.name not in made and stale.name != manifest:
            stale.unlink()

    width = max(len(name) for name in made)
    lines = [f"# {manifest} : hand-off views of {level}",
             "#",
             f"# Generated by make handoff, flow/handoff.py, commit {revision}.",
             "# One line a file: name, size in bytes, SHA-256, and what made it.",
             ""]
    for name in sorted(made):
        path = out / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>10}  {sha256(path)}  {made[name]}")
    (out / manifest).write_text("\n".join(lines) + "\n")
    print(f"handoff.py: {len(made)} views of {level} in {out}")


if __name__ == "__main__":
    main()
