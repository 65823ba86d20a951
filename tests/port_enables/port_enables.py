#!/usr/bin/env python3
# ============================================================================
# port_enables.py : registered macro port enables against release 1.3
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
DESIGN = "designs/bfd_top.json"
REFERENCE = os.path.join(HERE, "port_enables_reference.sv")
CORES = 8
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

from netlist import CELL_MODELS, MACRO_MODELS, NetlistError  # noqa: E402
from simulate import core_period_ns  # noqa: E402

PASS_LINE = "BENCH PASS"
FAIL_WORD = "BENCH FAIL"

# The reference sits in every partition and reads its state by name.
INSTANCE = """
  // Release 1.3 macro port enables, for the port enable check
  port_enables_reference u_port_enables_reference (
    .clk             (core_clk),
    .rst_n           (rst_q),
    .state           (u_ctrl.state),
    .issue           (issue),
    .boundary        (boundary),
    .stop            (stop_q),
    .first_iteration (first_iteration),
    .sparse          (sparse),
    .s0_valid        (u_sched.s0_valid),
    .s0_bank         (u_sched.s0_bank),
    .s2_valid        (u_sched.s2_valid),
    .s2_bank         (u_sched.s2_bank[0]),
    .bc_valid        (bc_valid_q),
    .bc_kind         (bc_kind_q),
    .bc_addr         (bc_addr_q),
    .sender          (sender),
    .send_active     (u_transfer.send_active),
    .send_index      (u_transfer.send_index),
    .unload_active   (u_transfer.unload_active),
    .unload_index    (u_transfer.unload_index),
    .credits         (u_transfer.credits),
    .dec_ren         ({u_dec2.ren_q, u_dec1.ren_q, u_dec0.ren_q}),
    .dec_wen         ({u_dec2.wen_q, u_dec1.wen_q, u_dec0.wen_q}),
    .hard_ce         ({u_hard2.ce_q, u_hard1.ce_q, u_hard0.ce_q}),
    .hard_we         ({u_hard2.we_q, u_hard1.we_q, u_hard0.we_q}),
    .weak_ce         ({u_weak2.ce_q, u_weak1.ce_q, u_weak0.ce_q}),
    .weak_we         ({u_weak2.we_q, u_weak1.we_q, u_weak0.we_q})
  );

"""


def arguments():
    parser = argparse.ArgumentParser(description="Runs every run of the bench on a copy of the top's RTL in which "
                                                 "each partition compares its registered macro port enables with "
                                                 "the release 1.3 formula of the same cycle.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--run", action="append", default=[], help="only the bench runs that start with +test=RUN")
    parser.add_argument("--build", default="build/checks/port_enables")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command with {files}, {top} and {threads} in it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    return parser.parse_args()


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def rtl_copy(folder, files):
    """The design's files in a folder of their own, with the reference in
    the partition."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for path in files:
        target = os.path.join(folder, os.path.basename(path))
        shutil.copy(path, target)
        copies.append(target)
    core = os.path.join(folder, "bfd_core.sv")
    text = read(core)
    end = text.rfind("endmodule")
    if end < 0 or not re.search(r"^module\s+bfd_core\b", text, re.M):
        raise NetlistError("bfd_core.sv holds no module bfd_core")
    write(core, text[:end] + INSTANCE.lstrip("\n") + text[end:])
    return copies


def judge(returncode, output):
    """Reason why the bench failed a run, or None when it passed."""
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    lines = [line for line in lines if not line.startswith("PORT_ENABLES")]
    if any(line.startswith(FAIL_WORD) for line in lines):
        return next(line for line in lines if line.startswith(FAIL_WORD))
    if returncode != 0:
        return "the simulator exited %d" % returncode
    if not lines or lines[-1] != PASS_LINE:
        return "the run did not end with %s" % PASS_LINE
    return None


def compared(output):
    """Cycles and differences of each partition's reference, by instance."""
    found = {}
    for path, cycles, differences in re.findall(r"^PORT_ENABLES (\S+) cycles (\d+) differences (\d+)$", output, re.M):
        core = re.search(r"\b(u_core\d)\.u_port_enables_reference$", path)
        if core is None:
            raise NetlistError("reference report from an unexpected place, %s" % path)
        found[core.group(1)] = (int(cycles), int(differences))
    return found


def main():
    args = arguments()
    os.chdir(REPO)
    build = os.path.abspath(args.build)
    subject = "RTL of bfd_top in %s" % args.rtl_dir if args.rtl_dir else "RTL of bfd_top"
    try:
        if "{files}" not in args.sim or "{top}" not in args.sim:
            raise NetlistError("no simulator command with {files} and {top} (set SIM_RUN or --sim)")
        design = json.loads(read(DESIGN))
        period = core_period_ns()
        rtl = design["files"]
        if args.rtl_dir:
            rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]
        bench = [path for path in design["bench"]["files"] if path.startswith("tb/")]
        for path in CELL_MODELS + MACRO_MODELS + rtl + bench + [REFERENCE]:
            if not os.path.exists(path):
                raise NetlistError("missing source " + path)
        runs = [plusargs for plusargs in design["bench"]["plusargs"]
                if not args.run or shlex.split(plusargs)[0] in ["+test=" + run for run in args.run]]
        if not runs:
            raise NetlistError("no bench run selected")

        os.makedirs(build, exist_ok=True)
        sources = CELL_MODELS + MACRO_MODELS + rtl_copy(os.path.join(build, "rtl"), rtl) + [REFERENCE] + bench
        listing = os.path.join(build, "files.f")
        write(listing, "\n".join(os.path.abspath(path) for path in sources) + "\n")
        command = shlex.split(args.sim.format(files=listing, top="bfd_tb", threads=args.threads))

        problems = []
        total_cycles = 0
        total_differences = 0
        for plusargs in runs:
            name = shlex.split(plusargs)[0].lstrip("+")
            log = os.path.join(build, name.replace("=", "_") + ".log")
            started = time.perf_counter()
            with open(log, "w") as handle:
                try:
                    result = subprocess.run(command + shlex.split(plusargs) + ["+period_ns=%g" % period],
                                            stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
                    reason = None
                except subprocess.TimeoutExpired:
                    reason = "timed out after %d s" % args.timeout
                except FileNotFoundError:
                    raise NetlistError("%s not found" % command[0])
            output = read(log)
            if reason is None:
                reason = judge(result.returncode, output)
            found = compared(output)
            missing = ["u_core%d" % core for core in range(CORES) if "u_core%d" % core not in found]
            cycles = sum(value[0] for value in found.values())
            differences = sum(value[1] for value in found.values())
            total_cycles += cycles
            total_differences += differences
            bench_verdict = "bench pass" if reason is None else "bench FAIL, %s" % reason
            print("  %s %s: %s, %d cycles compared, %d differences (%.0f s)"
                  % ("pass" if reason is None and not missing and not differences else "FAIL",
                     name, bench_verdict, cycles, differences, time.perf_counter() - started))
            for line in re.findall(r"^PORT_ENABLES difference .*$", output, re.M)[:3]:
                print("    " + line)
            if reason is not None:
                problems.append("%s failed (%s)" % (name, reason))
            if missing:
                problems.append("%s: no report from %s" % (name, " ".join(missing)))
            if any(value[0] == 0 for value in found.values()):
                problems.append("%s: a partition compared no cycle" % name)
            if differences:
                problems.append("%s: %d differences" % (name, differences))
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print("FAIL port_enables: %s" % error)
        return 1

    if problems:
        print("FAIL port_enables: %s, on %s" % ("; ".join(problems), subject))
        return 1
    print("PASS port_enables: %d run%s, %d partition cycles, every registered macro port enable equal to the "
          "release 1.3 formula, on %s at %g ns" % (len(runs), "" if len(runs) == 1 else "s", total_cycles, subject,
                                                   period))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL port_enables: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
