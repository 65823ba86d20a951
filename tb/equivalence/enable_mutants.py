#!/usr/bin/env python3
# ============================================================================
# enable_mutants.py : proofs of the core enable mutants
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

# Each mutant is a copy of one module of the RTL, renamed with the
# suffix _mutant and changed by text replacements.
ENABLE_RESET = [("      enable_q <= '1;\n      single_q <= 1'b0;\n",
                 "      enable_q <= '0;\n      single_q <= 1'b0;\n")]

# The start without the enables, which the bench misses; the proof must fail.
DONE_UNMASKED = [("  assign all_done     = &(sts_done | ~enable_q);",
                  "  assign all_done     = &sts_done;")]

# The slave's write flag and write data have no reset since the register
# block's reset was mended, so their reset-value mutants and proofs are gone.
# The register-block miter keeps an unchanged copy, which must prove, and
# write data taken in the address phase, from the previous transfer, which
# must fail.
UNCHANGED = []

WRITE_DATA_EARLY = [("      if (capture_write) begin\n",
                     "      if (take && phase_q == PHASE_IDLE) begin\n")]

HUB   = ("bfd_hub.sv", "bfd_hub")
SLAVE = ("bfd_regs_slave.sv", "bfd_regs_slave")

HUB_RTL  = ["bfd_pkg.sv", "bfd_compare.sv", "bfd_hub.sv"]
REGS_RTL = ["bfd_regs_pkg.sv", "sync_2ff.sv", "reset_bypass.sv", "bfd_reset_sync.sv", "bfd_zone_reset.sv",
            "bfd_regs_slave.sv", "bfd_regs_agent.sv"]

#  name                   module  changes           miter   defines        expected
PROOFS = [
    ("enable_reset",        HUB,   ENABLE_RESET,     "hub",  [],            "PASS"),
    ("enable_reset_q",      HUB,   ENABLE_RESET,     "hub",  ["REGISTER"],  "FAIL"),
    ("done_unmasked",       HUB,   DONE_UNMASKED,    "hub",  [],            "FAIL"),
    ("regs_unchanged",      SLAVE, UNCHANGED,        "regs", [],            "PASS"),
    ("write_data_early",    SLAVE, WRITE_DATA_EARLY, "regs", [],            "FAIL"),
]

# ============================================================================
# Miters
# ============================================================================

HUB_INPUTS = [
    ("load_valid", 1), ("load_kind", 2), ("load_addr", 9), ("load_data", 128), ("load_error", 1),
    ("mbist_core_start", 1),
    ("west_valid", 1), ("west_addr", 9), ("west_data", 128),
    ("east_valid", 1), ("east_addr", 9), ("east_data", 128),
    ("sts_boundary", 8), ("sts_iter", 32), ("sts_weight", 96), ("sts_done", 8),
    ("core_enable", 8),
    ("unload_credit", 1), ("unload_request", 1), ("unload_core", 3), ("unload_received", 1),
]

HUB_OUTPUTS = [
    ("bc_valid", 1), ("bc_kind", 2), ("bc_addr", 9), ("bc_data", 128),
    ("ctl_start", 1), ("ctl_stop", 1), ("ctl_resume", 1), ("ctl_mbist_start", 1),
    ("ctl_send", 8), ("ctl_unload", 8), ("ctl_credit", 8),
    ("word_valid", 1), ("word_index", 8), ("word_data", 64),
    ("job_valid", 1), ("job_status", 16), ("job_weight", 12),
    ("decode_end", 1), ("core_weight", 128),
]

# The resets reach both sides as in bfd_regs, through synchronizers that see
# only the miter's inputs and are shared. The core reset reaches the agent
# through its synchronizer and the west zone's register, as in the top.
# Functional mode only, so test_mode is held low.
REGS_INPUTS = [
    ("hresetn", 1), ("core_rst_n", 1),
    ("ahb_hsel", 1), ("ahb_haddr", 12), ("ahb_htrans", 2), ("ahb_hwrite", 1), ("ahb_hsize", 3),
    ("ahb_hwdata", 32), ("ahb_hready", 1),
    ("config_read_data", 32), ("mbist_allowed", 1),
    ("st_idle", 1), ("st_mbist_running", 1), ("st_mbist_done", 1), ("st_frame_error_seen", 1),
    ("st_result_count", 8), ("st_last_status", 16), ("st_last_weight", 12), ("st_mbist_fail", 72),
    ("st_mbist_cycles", 16), ("st_core_weight", 128), ("cfg_req", 1), ("shadow_ack", 1),
]

SLAVE_OUTPUTS = [
    ("ahb_hreadyout", 1), ("ahb_hresp", 1), ("ahb_hrdata", 32),
    ("config_write", 1), ("config_write_data", 32), ("config_read_index", 6),
    ("access_req_q", 1), ("access_index_q", 6), ("access_write_q", 1), ("access_write_data_q", 8),
]

AGENT_OUTPUTS = [
    ("access_ack_q", 1), ("access_error_q", 1), ("access_data_q", 32),
    ("mbist_start", 1), ("core_enable_q", 8), ("cfg_valid", 1), ("shadow_req_q", 1),
]

# Slave outputs that only the agent reads, and the agent outputs that only
# the slave reads, are compared through what leaves the pair.
REGS_INTERNAL = {"access_req_q", "access_write_q", "access_write_data_q",
                 "access_ack_q", "access_error_q", "access_data_q"}


def declare(signals, kind):
    return [f"  {kind} logic [{width - 1}:0] {name}," if width > 1 else f"  {kind} logic {name},"
            for name, width in signals]


def wires(signals, side):
    return [f"  logic [{width - 1}:0] {name}_{side};" if width > 1 else f"  logic {name}_{side};"
            for name, width in signals]


def hub_miter():
    lines = ["module miter", "  import bfd_pkg::*;", "(", "  input logic clk,", "  input logic rst_n,"]
    lines += declare(HUB_INPUTS, "input")
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for side in ("original", "mutant"):
        lines += wires(HUB_OUTPUTS, side)
    for side, module in (("original", "bfd_hub"), ("mutant", "bfd_hub_mutant")):
        lines += ["", f"  {module} u_{side} (", "    .clk, .rst_n,"]
        lines += [f"    .{name}," for name, _ in HUB_INPUTS]
        lines += [f"    .{name} ({name}_{side})," for name, _ in HUB_OUTPUTS]
        lines[-1] = lines[-1].rstrip(",")
        lines += ["  );"]
    lines += ["", "  always_comb begin"]
    lines += [f"    assert ({name}_original == {name}_mutant);" for name, _ in HUB_OUTPUTS]
    lines += ["`ifdef REGISTER", "    assert (u_original.enable_q == u_mutant.enable_q);", "`endif",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def regs_miter():
    lines = ["module miter (", "  input logic hclk,", "  input logic core_clk,"]
    lines += declare(REGS_INPUTS, "input")
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "",
              "  logic test_mode;", "  logic core_reset_sync_n;", "  logic core_rst_sync_n;",
              "  assign test_mode = 1'b0;", "",
              "  bfd_reset_sync u_core_rst_sync (.clk (core_clk), .rst_n_in (core_rst_n), .test_mode,"
              " .rst_n_out (core_reset_sync_n));",
              "  bfd_zone_reset u_west_rst (.clk (core_clk), .rst_n (core_reset_sync_n), .test_mode,"
              " .rst_n_out (core_rst_sync_n));", "",
              "  logic fabric_released;", "  logic fabric_reset;", "  logic fabric_alive;",
              "  logic core_reset_in_fabric_n;", "  logic core_alive;", "",
              "  sync_2ff u_fabric_assert_sync (.clk (hclk), .rst_n (1'b1), .d (hresetn), .q (fabric_released));",
              "  assign fabric_reset = ~hresetn & ~fabric_released;",
              "  sync_2ff u_fabric_alive_sync (.clk (core_clk), .rst_n (1'b1), .d (hresetn), .q (fabric_alive));",
              "  bfd_reset_sync u_core_reset_sync (.clk (hclk), .rst_n_in (core_rst_n), .test_mode,"
              " .rst_n_out (core_reset_in_fabric_n));",
              "  sync_2ff u_core_alive_sync (.clk (hclk), .rst_n (1'b1), .d (core_reset_in_fabric_n),"
              " .q (core_alive));", ""]
    for side in ("original", "mutant"):
        lines += wires(SLAVE_OUTPUTS + AGENT_OUTPUTS, side)
    for side, module in (("original", "bfd_regs_slave"), ("mutant", "bfd_regs_slave_mutant")):
        lines += ["", f"  {module} u_slave_{side} (",
                  "    .hclk, .hresetn, .fabric_reset, .core_reset_n (core_reset_in_fabric_n), .core_alive,",
                  "    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,",
                  "    .config_read_data,",
                  f"    .access_ack (access_ack_q_{side}), .access_error (access_error_q_{side}),",
                  f"    .access_data (access_data_q_{side}),"]
        lines += [f"    .{name} ({name}_{side})," for name, _ in SLAVE_OUTPUTS]
        lines[-1] = lines[-1].rstrip(",")
        lines += ["  );", "",
                  f"  bfd_regs_agent u_agent_{side} (",
                  "    .core_clk, .core_reset_n (core_rst_sync_n), .fabric_alive,",
                  f"    .access_req (access_req_q_{side}), .access_index (access_index_q_{side}),",
                  f"    .access_write (access_write_q_{side}), .access_write_data (access_write_data_q_{side}),",
                  "    .mbist_allowed, .st_idle, .st_mbist_running, .st_mbist_done, .st_frame_error_seen,",
                  "    .st_result_count, .st_last_status, .st_last_weight, .st_mbist_fail, .st_mbist_cycles,",
                  "    .st_core_weight, .cfg_req, .shadow_ack,"]
        lines += [f"    .{name} ({name}_{side})," for name, _ in AGENT_OUTPUTS]
        lines[-1] = lines[-1].rstrip(",")
        lines += ["  );"]
    lines += ["", "  always_comb begin"]
    lines += [f"    assert ({name}_original == {name}_mutant);"
              for name, _ in SLAVE_OUTPUTS + AGENT_OUTPUTS if name not in REGS_INTERNAL]
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


# The reset bypass instantiates two kit cells, given here by their function.
CELLS = """module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

# ============================================================================
# Runs
# ============================================================================


def mutant_source(rtl, module, changes):
    path, name = module
    text = (rtl / path).read_text()
    header = re.compile(r"^module %s\b" % name, re.M)
    if len(header.findall(text)) != 1:
        raise RuntimeError(f"{path}: module {name} not found once")
    text = header.sub(f"module {name}_mutant", text)
    for old, new in changes:
        if text.count(old) != 1:
            raise RuntimeError(f"{path}: a change of the mutant does not match exactly once")
        text = text.replace(old, new)
    return text


def write_job(folder, rtl, name, module, changes, miter, defines):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "mutant.sv").write_text(mutant_source(rtl, module, changes))
    if miter == "hub":
        (folder / "miter.sv").write_text(hub_miter())
        sources = [rtl / path for path in HUB_RTL]
    else:
        (folder / "miter.sv").write_text(regs_miter())
        (folder / "cells.sv").write_text(CELLS)
        sources = [folder / "cells.sv"] + [rtl / path for path in REGS_RTL]
    sources += [folder / "mutant.sv", folder / "miter.sv"]
    names = " ".join(source.name for source in sources)
    flags = "".join(f" -D{define}" for define in defines)

    # The register block runs on two asynchronous clocks, each a free input.
    if miter == "hub":
        options = ["mode prove"]
        lowering = ["async2sync"]
    else:
        options = ["mode prove", "multiclock on"]
        lowering = []
    job = folder / f"{name}.sby"
    job.write_text("\n".join(
        ["[options]"] + options + ["",
         "[engines]", "abc pdr", "",
         "[script]",
         f"read_slang{flags} {names} --top miter",
         "prep -top miter",
         "flatten",
         "setundef -undriven -anyseq",
         "setundef -zero -init"] + lowering + ["",
         "[files]"] + [str(source) for source in sources]) + "\n")
    return job


# A counterexample in the first step names no step in the summary.
def run(job):
    started = time.perf_counter()
    try:
        done = subprocess.run(["sby", "-f", job.name], cwd=job.parent, capture_output=True, text=True,
                              timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", "", time.perf_counter() - started
    status = {0: "PASS", 2: "FAIL"}.get(done.returncode, f"ERROR {done.returncode}")
    failed = re.search(r"summary: +failed assertion \S+ at \S+(?: step (\d+))?", done.stdout)
    if status == "FAIL" and not failed:
        status = "ERROR no failed assertion"
    return status, (failed.group(1) or "0") if failed else "", time.perf_counter() - started


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove the core enable mutants that no port tells apart, "
                                                 "with their controls")
    parser.add_argument("--rtl", type=pathlib.Path, default=REPO / "rtl",
                        help="folder of the RTL")
    parser.add_argument("--output", type=pathlib.Path, default=REPO / "build" / "equivalence" / "enable")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    args = parser.parse_args(argv)
    rtl = args.rtl.resolve()
    output = args.output.resolve()
    missing = [path for path in sorted(set(HUB_RTL + REGS_RTL)) if not (rtl / path).is_file()]
    if missing:
        print(f"FAIL RTL missing in {rtl}: {' '.join(missing)}")
        return 1
    wanted = set(args.names) or {proof[0] for proof in PROOFS}
    unknown = wanted - {proof[0] for proof in PROOFS}
    if unknown:
        print(f"FAIL unknown proofs: {' '.join(sorted(unknown))}")
        return 1

    misses = 0
    for name, module, changes, miter, defines, expected in PROOFS:
        if name not in wanted:
            continue
        job = write_job(output / name, rtl, name, module, changes, miter, defines)
        status, step, seconds = run(job)
        seen = {"PASS": "proved", "FAIL": f"counterexample at step {step}"}.get(status, status.lower())
        verdict = "PASS" if status == expected else "FAIL"
        misses += verdict == "FAIL"
        print(f"{verdict} {name}: {seen}, expected {'a proof' if expected == 'PASS' else 'a counterexample'}"
              f" ({seconds:.0f} s)", flush=True)
    print("PASS every proof ended as expected" if not misses else f"FAIL {misses} proofs")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
