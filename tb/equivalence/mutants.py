#!/usr/bin/env python3
# ============================================================================
# mutants.py : proofs of the mutants that no port can tell apart
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
REPO = HERE.parent.parent
TIMEOUT_S = 1200

# ============================================================================
# Mutants
# ============================================================================

# Each mutant is a copy of one RTL module, renamed with the suffix _mutant and
# changed by text replacements. The replacements state what sign-off's draw
# changed, in the module's own terms.
DRAIN_BIT = [(
    "      if (issue && wrap && !fill) begin\n"
    "        drain <= '0;\n"
    "      end else if (state == DRAIN) begin\n"
    "        drain <= drain + 3'd1;\n"
    "      end\n",
    "      drain <= ((issue && wrap && !fill) ? 3'd0 : (state == DRAIN) ? drain + 3'd1 : drain) ^ 3'b010;\n",
)]

# since_broadcast[2] stuck at 0, which the bench answers; the proof must fail.
BROADCAST_BIT = [
    ("(since_broadcast + 4'd1 == bcast_interval)", "((since_broadcast & 4'b1011) + 4'd1 == bcast_interval)"),
    ("since_broadcast <= since_broadcast + 4'd1;", "since_broadcast <= (since_broadcast & 4'b1011) + 4'd1;"),
]

COLLAR_FAIL = [
    ("      done <= 1'b0;\n      fail <= 9'd0;\n    end else if (accept) begin\n"
     "      done <= 1'b0;\n      fail <= 9'd0;\n",
     "      done <= 1'b0;\n    end else if (accept) begin\n      done <= 1'b0;\n"),
    ("      done <= 1'b1;\n      fail <= fail_in;\n    end\n  end\n",
     "      done <= 1'b1;\n    end\n  end\n\n"
     "  always_ff @(posedge clk) begin\n"
     "    if (!rst_n || accept) begin\n      fail <= 9'd0;\n"
     "    end else begin\n      fail <= fail_in;\n    end\n  end\n"),
]

COLLAR_BACKGROUND = [
    ("    if (!rst_n || accept) begin\n      background <= 1'b0;\n      element    <= 3'd0;\n",
     "    if (!rst_n || accept) begin\n      element    <= 3'd0;\n"),
    ("      if (last_op && last_step && last_element) begin\n"
     "        background <= ~background;\n      end\n    end\n  end\n",
     "    end\n  end\n\n"
     "  always_ff @(posedge clk) begin\n"
     "    if (!rst_n || accept) begin\n      background <= 1'b0;\n"
     "    end else if (last_op && last_step && last_element) begin\n"
     "      background <= ~background;\n    end\n  end\n"),
]

READ_PENDING = [("    if (read_pending) begin\n      rdata_q <= macro_rd;",
                 "    if (1'b1) begin\n      rdata_q <= macro_rd;")]

BIST_FAIL_RESET = [("    if (!rst_n) begin\n      bist_fail <= 1'b0;",
                    "    if (!rst_n) begin\n      bist_fail <= 1'b1;")]

# Gate enable registers that ignore the collar bus, which the wrappers'
# assertions catch in simulation; the proofs must fail.
GATE_ENABLE_1P = [("      clk_enable_q <= bist.active ? (bist.write | bist.read) : ce;",
                   "      clk_enable_q <= ce;")]

GATE_ENABLE_2P = [("      rclk_enable_q <= bist.active ? bist.read : ren;",
                   "      rclk_enable_q <= ren;")]

CORE_CTRL = ("rtl/bfd_core_ctrl.sv", "bfd_core_ctrl")
COLLAR    = ("rtl/bfd_collar_ctrl.sv", "bfd_collar_ctrl")
RAM_2P    = ("rtl/ram_2p_128x64.sv", "ram_2p_128x64")
RAM_1P    = ("rtl/ram_1p_128x64.sv", "ram_1p_128x64")

WRAPPER_RTL = ["rtl/bfd_bist_pkg.sv", "tb/equivalence/macros.sv", "tb/equivalence/cells.sv",
               "rtl/macro_clock_gate.sv", "rtl/bfd_collar_ctrl.sv", "rtl/ram_2p_128x64.sv", "rtl/ram_1p_128x64.sv"]

#  name                        module      changes            miter           defines                          expected
PROOFS = [
    ("drain_bit",               CORE_CTRL, DRAIN_BIT,         "core_ctrl.sv", [],                              "PASS"),
    ("broadcast_bit",           CORE_CTRL, BROADCAST_BIT,     "core_ctrl.sv", [],                              "FAIL"),
    ("collar_fail",             COLLAR,    COLLAR_FAIL,       "collar.sv",    ["FAIL_WITH_DONE"],              "PASS"),
    ("collar_fail_always",      COLLAR,    COLLAR_FAIL,       "collar.sv",    [],                              "FAIL"),
    ("collar_background",       COLLAR,    COLLAR_BACKGROUND, "collar.sv",    [],                              "PASS"),
    ("collar_background_bus",   COLLAR,    COLLAR_BACKGROUND, "collar.sv",    ["WHOLE_BUS"],                   "FAIL"),
    ("read_pending_2p",         RAM_2P,    READ_PENDING,      "wrapper_2p.sv", ["STALE_READ"],                 "PASS"),
    ("read_pending_2p_always",  RAM_2P,    READ_PENDING,      "wrapper_2p.sv", [],                             "FAIL"),
    ("read_pending_1p",         RAM_1P,    READ_PENDING,      "wrapper_1p.sv", ["STALE_READ"],                 "PASS"),
    ("read_pending_1p_always",  RAM_1P,    READ_PENDING,      "wrapper_1p.sv", [],                             "FAIL"),
    ("bist_fail_reset",         RAM_2P,    BIST_FAIL_RESET,   "wrapper_2p.sv", ["RESET_VALUE"],                "PASS"),
    ("bist_fail_reset_wrapper", RAM_2P,    BIST_FAIL_RESET,   "wrapper_2p.sv", [],                             "FAIL"),
    ("gate_enable_1p",          RAM_1P,    GATE_ENABLE_1P,    "wrapper_1p.sv", [],                             "FAIL"),
    ("gate_enable_2p",          RAM_2P,    GATE_ENABLE_2P,    "wrapper_2p.sv", [],                             "FAIL"),
]

# ============================================================================
# Runs
# ============================================================================


def mutant_source(module, changes):
    path, name = module
    text = (REPO / path).read_text()
    header = re.compile(r"^module %s\b" % name, re.M)
    if len(header.findall(text)) != 1:
        raise RuntimeError(f"{path}: module {name} not found once")
    text = header.sub(f"module {name}_mutant", text)
    for old, new in changes:
        if text.count(old) != 1:
            raise RuntimeError(f"{path}: a change of the mutant does not match exactly once")
        text = text.replace(old, new)
    return text


def write_job(folder, name, module, changes, miter, defines):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "mutant.sv").write_text(mutant_source(module, changes))
    sources = [REPO / "rtl/bfd_core_ctrl.sv"] if module == CORE_CTRL else [REPO / path for path in WRAPPER_RTL]
    sources += [folder / "mutant.sv", HERE / miter]
    names = " ".join(source.name for source in sources)
    flags = " ".join(f"-D{define}" for define in defines)
    job = folder / f"{name}.sby"
    job.write_text("\n".join([
        "[options]", "mode prove", "",
        "[engines]", "abc pdr", "",
        "[script]",
        f"read_slang {flags} {names} --top miter".replace("  ", " "),
        "prep -top miter",
        "flatten",
        "setundef -undriven -anyseq",
        "setundef -zero -init",
        "async2sync", "",
        "[files]"] + [str(source) for source in sources]) + "\n")
    return job


def run(job):
    started = time.perf_counter()
    try:
        done = subprocess.run(["sby", "-f", job.name], cwd=job.parent, capture_output=True, text=True,
                              timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", "", time.perf_counter() - started
    status = {0: "PASS", 2: "FAIL"}.get(done.returncode, f"ERROR {done.returncode}")
    step = re.search(r"failed assertion .* step (\d+)", done.stdout)
    if status == "FAIL" and not step:
        status = "ERROR no failed assertion"
    return status, step.group(1) if step else "", time.perf_counter() - started


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove the mutants that no port tells apart, with their controls")
    parser.add_argument("--output", type=pathlib.Path, default=REPO / "build" / "equivalence")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    args = parser.parse_args(argv)
    output = args.output.resolve()
    wanted = set(args.names) or {proof[0] for proof in PROOFS}
    unknown = wanted - {proof[0] for proof in PROOFS}
    if unknown:
        print(f"FAIL unknown proofs: {' '.join(sorted(unknown))}")
        return 1

    misses = 0
    for name, module, changes, miter, defines, expected in PROOFS:
        if name not in wanted:
            continue
        job = write_job(output / name, name, module, changes, miter, defines)
        status, step, seconds = run(job)
        seen = {"PASS": "proved", "FAIL": f"counterexample at step {step}"}.get(status, status.lower())
        verdict = "PASS" if status == expected else "FAIL"
        misses += verdict == "FAIL"
        print(f"{verdict} {name}: {seen}, expected {'a proof' if expected == 'PASS' else 'a counterexample'}"
              f" ({seconds:.0f} s)")
    print("PASS every proof ended as expected" if not misses else f"FAIL {misses} proofs")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
