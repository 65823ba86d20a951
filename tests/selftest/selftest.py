#!/usr/bin/env python3
# ============================================================================
# selftest.py : every project check seen to fail on a broken input
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TESTS = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import inputs  # noqa: E402

PYTHON = sys.executable


def arguments():
    parser = argparse.ArgumentParser(description="Run each project check on a broken input; each must fail.")
    parser.add_argument("--build", default="build/checks/selftest")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""))
    parser.add_argument("--pnr", default=os.environ.get("PNR_RUN", ""))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


# ============================================================================
# Cases
# ============================================================================

# Each case names the check, the flaw put into its input, how it builds the
# input and the command, and the text that the check's output must hold. A
# case with want_pass runs an unbroken input, so that the flawed runs next to
# it are known to fail for their flaw alone.

def scan_cut(args, folder):
    netlist = inputs.core_netlist(os.path.join(folder, "bfd_core.v"), cut_chain=5)
    return [PYTHON, os.path.join(TESTS, "scan/scan_shift.py"), "--level", "bfd_core", "--netlist", netlist,
            "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]


def scan_good(args, folder, macros=False, held_gate=None):
    netlist = inputs.core_netlist(os.path.join(folder, "bfd_core.v"), macros=macros, held_gate=held_gate)
    return [PYTHON, os.path.join(TESTS, "scan/scan_shift.py"), "--level", "bfd_core", "--netlist", netlist,
            "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]


def scan_clocks(args, folder, hclk_chain=None):
    netlist = inputs.core_netlist(os.path.join(folder, "bfd_core.v"), hclk_chain=hclk_chain)
    return [PYTHON, os.path.join(TESTS, "scan/scan_shift.py"), "--level", "bfd_core", "--netlist", netlist,
            "--build", folder, "--sim", args.sim, "--threads", str(args.threads), "--chain-clocks"]


def xcheck_run(args, folder, unknown=None, gate=None, macros=True):
    netlist = inputs.core_netlist(os.path.join(folder, "bfd_core.v"), unknown_output=unknown, macros=macros,
                                  unknown_gate=gate)
    return [PYTHON, os.path.join(TESTS, "xcheck/xcheck.py"), "--level", "bfd_core", "--netlist", netlist,
            "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]


def xcheck_top_netlist(args, folder, unknown=None):
    core = inputs.core_netlist(os.path.join(folder, "bfd_core.v"), macros=True)
    top = inputs.top_netlist(os.path.join(folder, "bfd_top.v"), unknown_output=unknown)
    return [PYTHON, os.path.join(TESTS, "xcheck/xcheck.py"), "--level", "bfd_top", "--top-netlist", top,
            "--netlist", core, "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]


def xcheck_top_rtl(args, folder, flaw=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    return [PYTHON, os.path.join(TESTS, "xcheck/xcheck.py"), "--level", "bfd_top", "--rtl-dir", rtl_dir,
            "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]


def reset_run(args, folder, flaw=None, document=None, sim=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    interface, specification = inputs.document_copy(os.path.join(folder, "doc"), document)
    return [PYTHON, os.path.join(TESTS, "reset_values/reset_values.py"), "--rtl-dir", rtl_dir,
            "--interface", interface, "--specification", specification, "--build", folder,
            "--sim", sim or args.sim, "--threads", str(args.threads)]


def slvt_run(args, folder, slvt_cells=0):
    core = inputs.core_netlist(os.path.join(folder, "bfd_core.v"), slvt_cells=slvt_cells, rvt_cells=10)
    top = inputs.top_with_copies(os.path.join(folder, "bfd_top.v"))
    return [PYTHON, os.path.join(TESTS, "slvt_share.py"), "--core-netlist", core, "--top-netlist", top]


def macro_run(args, folder, **flaws):
    report = inputs.macro_report(os.path.join(folder, "6_final_func.rpt"), **flaws)
    return [PYTHON, os.path.join(TESTS, "macro_slack.py"), "--report", report, "--build", folder]


def mbist_run(args, folder, stuck=False, runs=("clean",), flips=()):
    command = [PYTHON, os.path.join(TESTS, "mbist_gate/mbist_gate.py"), "--rtl", "--runs"] + list(runs) + [
        "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]
    for bit in flips:
        command += ["--flip-expected", str(bit)]
    if stuck:
        command += ["--macro-model", inputs.stuck_macro_model(
            "models/fakeram7_128x64.sv", os.path.join(folder, "fakeram7_128x64.sv"), 17)]
    return command


def disabled_run(args, folder, flaw=None, expect_mask=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    command = [PYTHON, os.path.join(TESTS, "disabled_core/disabled_core.py"), "--rtl", "--rtl-dir", rtl_dir,
               "--frames", "2", "--drawn", "1", "--build", folder, "--sim", args.sim, "--threads", str(args.threads),
               "--timeout", "300"]
    if expect_mask is not None:
        command += ["--expect-mask", expect_mask]
    return command


def race_run(args, folder, flaw=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    return [PYTHON, os.path.join(TESTS, "mbist_race/mbist_race.py"), "--rtl-dir", rtl_dir,
            "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]


def codewords_run(args, folder, flip=False):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"))
    command = [PYTHON, os.path.join(TESTS, "codewords/codewords.py"), "--rtl-dir", rtl_dir,
               "--groups", "reset_strides", "reset_strides_broadcast",
               "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]
    return command + (["--flip-codeword"] if flip else [])


def framing_run(args, folder, flip=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"))
    command = [PYTHON, os.path.join(TESTS, "framing_wait/framing_wait.py"), "--rtl-dir", rtl_dir,
               "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]
    return command + (["--flip-expected", str(flip)] if flip is not None else [])


def mutant_run(args, folder, flaw=None, uncaught=False):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    command = [PYTHON, os.path.join(TESTS, "mutant_bench/mutant_bench.py"), "--rtl-dir", rtl_dir,
               "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]
    if uncaught:
        command += ["--mutant", "weak1_ce_stuck", "--more", inputs.uncaught_mutant(os.path.join(folder, "more.json"))]
    return command


def port_enables_run(args, folder, flaw=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    return [PYTHON, os.path.join(TESTS, "port_enables/port_enables.py"), "--rtl-dir", rtl_dir, "--run", "bcast",
            "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]


def ahb_reset_run(args, folder, flaw=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    return [PYTHON, os.path.join(TESTS, "ahb_reset/ahb_reset.py"), "--rtl-dir", rtl_dir,
            "--build", folder, "--sim", args.sim, "--threads", str(args.threads)]


def reset_crossing_run(args, folder, flaw=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    return [PYTHON, os.path.join(TESTS, "reset_crossing/reset_crossing.py"), "--rtl-dir", rtl_dir,
            "--build", folder]


def core_reset_answer_run(args, folder, flaw=None, sim=None):
    rtl_dir = inputs.rtl_copy(os.path.join(folder, "src"), flaw)
    return [PYTHON, os.path.join(TESTS, "core_reset_answer/core_reset_answer.py"), "--rtl-dir", rtl_dir,
            "--build", folder, "--sim", sim or args.sim, "--threads", str(args.threads)]


def floorplan_widened(args, folder):
    top = inputs.top_def(os.path.join(folder, "top.def"), widen=5.0)
    part = inputs.partition_def(os.path.join(folder, "partition.def"))
    lef = inputs.partition_lef(os.path.join(folder, "bfd_core.lef"))
    return [PYTHON, os.path.join(TESTS, "check_floorplan.py"), "--top-def", top, "--partition-def", part,
            "--partition-lef", lef]


def utilization_run(args, folder, macros=20, buffers=0):
    part = inputs.partition_def(os.path.join(folder, "partition.def"), macro_count=macros, buffers=buffers)
    return [PYTHON, os.path.join(TESTS, "layout_targets.py"), "utilization", "--partition-def", part]


def chains_run(args, folder, broken=False):
    part = inputs.partition_def(os.path.join(folder, "partition.def"), cut_chain=5 if broken else None)
    top = inputs.top_def(os.path.join(folder, "top.def"), chain_lengths=[3] * 6 + [801 if broken else 800] + [3] * 9)
    return [PYTHON, os.path.join(TESTS, "layout_targets.py"), "chains", "--partition-def", part, "--top-def", top]


def channels_run(args, folder, widen=0.0):
    part = inputs.partition_def(os.path.join(folder, "partition.def"))
    top = inputs.top_def(os.path.join(folder, "top.def"), widen=widen)
    return [PYTHON, os.path.join(TESTS, "layout_targets.py"), "channels", "--partition-def", part, "--top-def", top]


def flat(args, folder, **flaws):
    top, top_spef, core, core_spef, sdc = inputs.flat_design(folder, **{
        key: value for key, value in flaws.items() if key in ("period", "unmatched", "unconstrained")})
    if flaws.get("missing_spef"):
        os.remove(core_spef)
    command = [PYTHON, os.path.join(TESTS, "flat_timing/flat_timing.py"), "--build", folder, "--pnr", args.pnr,
               "--jobs", "1", "--modes", "func", "--corners", "SS", "--sdc", "func=" + sdc,
               "--top-netlist", top, "--core-netlist", core, "--core-spef", core_spef]
    if not flaws.get("no_top_spef"):
        command += ["--top-spef", top_spef]
    return command


def gates_run(args, folder, flaw=None):
    layout = inputs.gated_macro_def(os.path.join(folder, "partition.def"), flaw)
    return [PYTHON, os.path.join(TESTS, "macro_clock_gates.py"), "--def", layout]


def spares_run(args, folder, level, flaw=None):
    layout, plan, lef = inputs.spare_layout(folder, level, flaw)
    return [PYTHON, os.path.join(TESTS, "spares/check_spares.py"), "--level", level, "--def", layout,
            "--plan", plan, "--partition-lef", lef]


CASES = [
    ("scan_good", "scan shift", "unbroken eight-chain netlist", scan_good, True,
     r"^PASS scan_shift bfd_core"),
    ("scan_cut", "scan shift", "chain 5 cut: one scan input on an undriven net", scan_cut, False,
     r"chain 5: net cut_net has no driver"),
    ("scan_gates_good", "scan shift", "eight chains and nine macros behind their gates",
     lambda args, folder: scan_good(args, folder, macros=True), True,
     r"^PASS scan_shift bfd_core: .*12 macro clock pins rise in each"),
    ("scan_gate_held", "scan shift", "u_hard2.u_clk_gate with its test input tied low",
     lambda args, folder: scan_good(args, folder, macros=True, held_gate="u_hard2.u_clk_gate"), False,
     r"^SHIFT HELD \S+u_hard2\.u_macro\.u_scan_clk clk: 0 rises(.*\n)*FAIL scan_shift bfd_core: "),
    ("scan_clocks_good", "scan shift", "unbroken eight-chain netlist, one clock a chain required",
     lambda args, folder: scan_clocks(args, folder), True, r"^PASS scan_shift bfd_core: .*each on one clock"),
    ("scan_clocks_mixed", "scan shift", "chain 3 with one flop on hclk, one clock a chain required",
     lambda args, folder: scan_clocks(args, folder, 3), False,
     r"chain 3 mixes clocks: core_clk 3 flops .*hclk 1 flops \(first chain3_flop2\)"),
    ("xcheck_good", "four-state reset", "every output tied low, macros behind open and closed gates",
     lambda args, folder: xcheck_run(args, folder), True, r"^PASS xcheck bfd_core: .* 12 macro clock pins"),
    ("xcheck_unknown", "four-state reset", "st_valid from a flop that no reset reaches",
     lambda args, folder: xcheck_run(args, folder, "st_valid"), False, r"^FAIL xcheck bfd_core: \d+ unknown values"),
    ("xcheck_gate", "four-state reset", "u_dec1.u_wclk_gate enable from a flop that no reset reaches",
     lambda args, folder: xcheck_run(args, folder, gate="u_dec1.u_wclk_gate"), False,
     r"^XCHECK unknown macro clock \S+u_dec1\.u_macro\.wclk .*\n(.*\n)*FAIL xcheck bfd_core: \d+ unknown values"),
    ("xcheck_no_macros", "four-state reset", "partition netlist without its macros",
     lambda args, folder: xcheck_run(args, folder, macros=False), False,
     r"^FAIL xcheck bfd_core: 0 macro clock pins watched, not 12"),
    ("xcheck_top_netlist_good", "four-state reset", "top netlist with eight partitions, every output tied low",
     lambda args, folder: xcheck_top_netlist(args, folder), True, r"^PASS xcheck bfd_top: .* on \S+bfd_top\.v"),
    ("xcheck_top_netlist_unknown", "four-state reset", "top netlist with rd_ready from a flop that no reset reaches",
     lambda args, folder: xcheck_top_netlist(args, folder, "rd_ready"), False,
     r"^XCHECK unknown rd_ready.*\n(.*\n)*FAIL xcheck bfd_top: \d+ unknown values .* on \S+bfd_top\.v"),
    ("xcheck_top_rtl_good", "four-state reset", "RTL in a folder of its own",
     lambda args, folder: xcheck_top_rtl(args, folder), True,
     r"^PASS xcheck bfd_top: .* 96 macro clock pins .* on RTL of bfd_top in "),
    ("xcheck_top_rtl_ready", "four-state reset", "RTL with rd_ready reset to an unknown value",
     lambda args, folder: xcheck_top_rtl(args, folder, "ready"), False,
     r"^XCHECK unknown rd_ready.*\n(.*\n)*FAIL xcheck bfd_top: \d+ unknown values .* on RTL of bfd_top in "),
    ("xcheck_top_rtl_gate", "four-state reset", "RTL with an unknown enable at every register file's write gate",
     lambda args, folder: xcheck_top_rtl(args, folder, "gate"), False,
     r"^XCHECK unknown macro clock \S+u_dec\d\.u_macro\.wclk .*\n(.*\n)*FAIL xcheck bfd_top: \d+ unknown values"),
    ("reset_good", "reset values", "RTL and documents in folders of their own",
     lambda args, folder: reset_run(args, folder), True,
     r"^PASS reset_values: 34 registers of the map and 5 state registers at their table values after 5 resets"),
    ("reset_decode_value", "reset values", "DECODE reset to 0x24 instead of 0x23",
     lambda args, folder: reset_run(args, folder, flaw="decode_value"), False,
     r"after both resets from power-up DECODE at 004 reads 00000024, expected 00000023 \(reset value\)"),
    ("reset_decode_kept", "reset values", "DECODE without its reset, set once at time zero",
     lambda args, folder: reset_run(args, folder, flaw="decode_kept"), False,
     r"after hresetn alone DECODE at 004 reads 000000dc, expected 00000023 \(reset value\)"),
    ("reset_hub_enable_kept", "reset values", "u_hub.enable_q without its reset, set once at time zero",
     lambda args, folder: reset_run(args, folder, flaw="hub_enable_kept"), False,
     r"after core_rst_n alone u_hub\.enable_q is 4, expected ff \(reset value\)"),
    ("reset_ready_kept", "reset values", "the slave's ready_q without its reset, set once at time zero",
     lambda args, folder: reset_run(args, folder, flaw="slave_ready_kept"), False,
     r"ahb_hreadyout 0 while hresetn is low(.*\n)*FAIL reset_values"),
    ("reset_data_cleared", "reset values", "the slave's write data cleared by the fabric reset",
     lambda args, folder: reset_run(args, folder, flaw="slave_data_reset"), False,
     r"after hresetn alone u_regs\.u_slave\.access_write_data_q is 0, expected a5 \(kept\)"),
    ("reset_phase_kept", "reset values", "the slave's phase_q without its reset, set once at time zero",
     lambda args, folder: reset_run(args, folder, flaw="slave_phase_kept"), False,
     r"after hresetn in a core read ID at 000 reads 00000000, expected 42464401 \(reset value\)"),
    ("reset_row_missing", "reset values", "RESULT taken out of the register map",
     lambda args, folder: reset_run(args, folder, document="row"), False,
     r"00c answers a read with OKAY, but the map does not list it"),
    ("reset_unparsed", "reset values", "a word after DECODE's reset value in the map",
     lambda args, folder: reset_run(args, folder, document="unparsed"), False,
     r"^FAIL reset_values: \S+interface\.rst:\d+: unparsed value '``0x0000_0023`` or'"),
    ("reset_thresh_doc", "reset values", "thr0 of CORE_THRESH at 5 in the map and its field table",
     lambda args, folder: reset_run(args, folder, document="thresh"), False,
     r"CORE_THRESH\(0\) at 044 reads 00123344, expected 00123345"),
    ("reset_state_doc", "reset values", "u_hub.enable_q reset to 0x7F in the table of state registers",
     lambda args, folder: reset_run(args, folder, document="state"), False,
     r"u_hub\.enable_q is ff, expected 7f"),
    ("reset_state_row", "reset values", "u_hub.single_q taken out of the table of state registers",
     lambda args, folder: reset_run(args, folder, document="state_row"), False,
     r"^FAIL reset_values: \S+specification\.rst:\d+: the table lists 16 core flops, the paragraph before it 17"),
    ("reset_silent", "reset values", "a simulator command that prints nothing",
     lambda args, folder: reset_run(args, folder, sim="true {files} {top}"), False,
     r"^FAIL reset_values: the harness gave no verdict"),
    ("slvt_good", "SLVT share", "RVT cells only",
     lambda args, folder: slvt_run(args, folder), True, r"^PASS slvt_share"),
    ("slvt_swapped", "SLVT share", "partition netlist of 70% SLVT cells",
     lambda args, folder: slvt_run(args, folder, 100), False, r"^FAIL slvt_share: .*over 28%"),
    ("macro_good", "macro slack", "every macro path and gate enable at 95 ps or more",
     lambda args, folder: macro_run(args, folder), True, r"^PASS macro_slack: .* 9 macros and their 12 gate enables"),
    ("macro_slow", "macro slack", "u_hard1 input path at 12.5 ps",
     lambda args, folder: macro_run(args, folder, slow_macro="u_hard1.u_macro", slack=12.5), False,
     r"u_hard1\.u_macro: 12\.5 ps into it"),
    ("macro_enable_slow", "macro slack", "u_dec1 write clock gate enable at 10 ps",
     lambda args, folder: macro_run(args, folder, slow_enable=("u_dec1.u_macro", "wclk"), slack=10.0), False,
     r"u_dec1\.u_macro wclk: 10\.0 ps at its gate enable u_dec1\.u_wclk_gate\.u_icg/ENA"),
    ("macro_no_enables", "macro slack", "report without its gate enable section",
     lambda args, folder: macro_run(args, folder, enables=False), False, r"has no gate enables section"),
    ("mbist_good", "MBIST gate", "RTL with the project's macro models",
     lambda args, folder: mbist_run(args, folder), True, r"^PASS mbist_gate: 72 macros as expected"),
    ("mbist_stuck", "MBIST gate", "read data bit 17 of every 1RW macro stuck at one",
     lambda args, folder: mbist_run(args, folder, True), False, r"^FAIL mbist_gate: clean \d+ problems"),
    ("mbist_faults_good", "MBIST gate", "three planted faults with their own fail bits expected",
     lambda args, folder: mbist_run(args, folder, runs=("faults",)), True,
     r"^PASS mbist_gate: .*faults \d+ cycles, expected 004000000080000200"),
    ("mbist_faults_wrong", "MBIST gate", "the planted fault of u_core3.u_hard1 expected at bit 30, not 31",
     lambda args, folder: mbist_run(args, folder, runs=("faults",), flips=(30, 31)), False,
     r"^FAIL mbist_gate: faults \d+ problems"),
    ("disabled_good", "disabled core", "RTL, three frames with u_core2 disabled and silent",
     lambda args, folder: disabled_run(args, folder), True, r"^PASS disabled_core rtl: u_core2 .* 3 results"),
    ("disabled_all_done", "disabled core", "RTL whose hub waits for all eight done bits, enabled or not",
     lambda args, folder: disabled_run(args, folder, flaw="done"), False,
     r"time-out: 0 of 3 results, none for \d+ core cycles"),
    ("disabled_expect_all", "disabled core", "results of all eight cores expected with u_core2 disabled",
     lambda args, folder: disabled_run(args, folder, expect_mask="ff"), False,
     r"^  DISABLED error .*: result 0 beat 0: expected last 0 status 5180 .*, got last 0 status 6180"),
    ("disabled_slot", "disabled core", "RTL with the disabled core's weight slot in the comparator",
     lambda args, folder: disabled_run(args, folder, flaw="slot"), False,
     r"time-out: 0 of 3 results, none for \d+ core cycles"),
    ("disabled_zero", "disabled core", "RTL with the disabled core's zero flag in the early end",
     lambda args, folder: disabled_run(args, folder, flaw="zero"), False,
     # The memory wrappers' gate assertion stops the run on the unknown enable first
     r"^FAIL disabled_core rtl: (.* [1-9]\d* unknown in \d+ samples|\S+ exited 1)"),
    ("race_good", "MBIST race", "RTL in a folder of its own",
     lambda args, folder: race_run(args, folder), True, r"^PASS mbist_race: 16 starts: .* on RTL of bfd_top in "),
    ("race_take", "MBIST race", "RTL with rd_ready open in the cycle after an MBIST start is taken",
     lambda args, folder: race_run(args, folder, "take"), False,
     r"rd_ready is high in the cycle after the edge that took an MBIST start(.*\n)*FAIL mbist_race: "),
    # The grant's loader term is implied by STATUS idle, so only the status term can be taken out here
    ("race_owed", "MBIST race", "RTL that grants an MBIST start on the loader's idle alone, without STATUS idle",
     lambda args, folder: race_run(args, folder, "owed"), False,
     r"MBIST start granted with a frame open(.*\n)*FAIL mbist_race: .* and 2 of 4 with a result owed refused "),
    ("race_reopen", "MBIST race", "RTL that holds rd_ready low for a second cycle after an MBIST start is taken",
     lambda args, folder: race_run(args, folder, "reopen_late"), False,
     r"rd_ready is still low in the second cycle after a refused MBIST start(.*\n)*FAIL mbist_race: "),
    ("codewords_good", "codewords", "RTL in a folder of its own, the groups of the reset strides",
     lambda args, folder: codewords_run(args, folder), True,
     r"^PASS codewords: 8 results of 8 frames in 2 groups, 8 successes, 0 unlike the codeword, 0 unlike the model"),
    ("codewords_flipped", "codewords", "bit 0 of word 0 of every expected codeword inverted",
     lambda args, folder: codewords_run(args, folder, flip=True), False,
     r"success \(status [0-9a-f]{4}\) with 1 word unlike the codeword, first word 0 bits 0$(.*\n)*"
     r"FAIL codewords: 8 results .* 8 unlike the codeword, 0 unlike the model"),
    ("framing_good", "framing wait", "RTL in a folder of its own",
     lambda args, folder: framing_run(args, folder), True, r"^PASS framing_wait: 5 results in order A to E"),
    ("framing_flipped", "framing wait", "bit 7 of word 0 of C's expected result inverted",
     lambda args, folder: framing_run(args, folder, flip=7), False,
     r"result 2 \(frame C\) beat 0: expected last 0 status 4080 data [0-9a-f]{16}, got last 0 status 4080(.*\n)*"
     r"FAIL framing_wait: "),
    ("mutant_good", "mutant bench", "RTL in a folder of its own, the listed mutants",
     lambda args, folder: mutant_run(args, folder), True, r"^PASS mutant_bench: 3 of 3 mutants caught"),
    ("mutant_no_check", "mutant bench", "RTL without the single-port wrapper's gate enable assertion",
     lambda args, folder: mutant_run(args, folder, "gate_check"), False,
     r"^FAIL mutant_bench: u_weak1\.ce_q stuck at 1 passed test=workload"),
    ("mutant_uncaught", "mutant bench", "read_pending of u_core0.u_hard2 stuck at 1 added to the list",
     lambda args, folder: mutant_run(args, folder, uncaught=True), False,
     r"^FAIL mutant_bench: u_core0\.u_hard2\.read_pending stuck at 1 passed test=workload"),
    ("enables_good", "port enables", "RTL in a folder of its own, the bcast run",
     lambda args, folder: port_enables_run(args, folder), True, r"^PASS port_enables: 1 run, "),
    ("enables_extra_read", "port enables", "decision macros also read in the syndrome beats of a state send",
     lambda args, folder: port_enables_run(args, folder, "extra_read"), False,
     r"^  FAIL test=bcast: bench pass, \d+ cycles compared, [1-9]\d* differences"),
    ("ahb_reset_good", "AHB reset", "RTL in a folder of its own",
     lambda args, folder: ahb_reset_run(args, folder), True,
     r"^PASS ahb_reset: runs 75 runs, .*; skew 300 runs with 300 views held late"),
    ("ahb_ack_early", "AHB reset", "agent acknowledging a request while fabric_alive is low",
     lambda args, folder: ahb_reset_run(args, folder, "agent_ack_early"), False,
     r"^  runs: PASS (.*\n)*  skew: FAIL \d+ of 300 runs, \d+ wrong read data"),
    ("ahb_request_late", "AHB reset", "slave's request flop cleared one hclk edge longer",
     lambda args, folder: ahb_reset_run(args, folder, "request_late"), False,
     r"^  runs: FAIL \d+ of 75 runs, \d+ hang"),
    ("crossing_good", "reset crossing", "RTL in a folder of its own",
     lambda args, folder: reset_crossing_run(args, folder), True,
     r"^PASS reset_crossing: .* 12 registers on hclk reached only by the masked fall of hresetn"),
    ("crossing_unmasked", "reset crossing", "configuration registers reset by hresetn alone",
     lambda args, folder: reset_crossing_run(args, folder, "config_unmasked"), False,
     r"^  u_regs\.u_config\.decode_q \(hclk, .*its fall not masked(.*\n)*FAIL reset_crossing: 4 pairs"),
    ("answer_good", "core reset answer", "RTL in a folder of its own",
     lambda args, folder: core_reset_answer_run(args, folder), True,
     r"^PASS core_reset_answer: hclk 1336 ps \d+ runs 0 failed, .*; hclk 1428 ps \d+ runs 0 failed"),
    ("answer_take_unarmed", "core reset answer", "agent taking a request on its acknowledge and pending flags",
     lambda args, folder: core_reset_answer_run(args, folder, "take_unarmed"), False,
     r"^    \d+ status exact runs: OKAY with 00003001, which STATUS never held(.*\n)*FAIL core_reset_answer: "),
    ("answer_silent", "core reset answer", "a simulator command that prints nothing",
     lambda args, folder: core_reset_answer_run(args, folder, sim="true {files} {top}"), False,
     r"problem: no verdict(.*\n)*FAIL core_reset_answer: "),
    ("floorplan_widened", "placed floorplan", "channel east of u_core0 and u_core4 widened to 14.06 um",
     floorplan_widened, False, r"^  fail channel widths: .*14\.060"),
    ("utilization_good", "utilization", "20 channel macros and 24 flops, about 64%",
     lambda args, folder: utilization_run(args, folder), True, r"^PASS utilization"),
    ("utilization_high", "utilization", "28 channel macros in the partition core",
     lambda args, folder: utilization_run(args, folder, 28), False, r"^FAIL utilization: 9\d\.\d%"),
    ("utilization_one_point", "utilization", "20 channel macros, 24 flops and 1,090 buffers, 65.1%",
     lambda args, folder: utilization_run(args, folder, buffers=1090), False, r"^FAIL utilization: 65\.1%"),
    ("chains_good", "chains", "eight partition chains of 3, top chains of 3 and one of 800",
     lambda args, folder: chains_run(args, folder), True, r"^PASS chains"),
    ("chains_broken", "chains", "partition chain 5 cut, top chain 70 of 801 flops",
     lambda args, folder: chains_run(args, folder, True), False,
     r"^FAIL chains: .*not reaching scan_out: scan_in\[5\].*over 800: scan_in\[70\]"),
    ("channels_good", "channels", "six channels of 9.06 um",
     lambda args, folder: channels_run(args, folder), True, r"^PASS channels"),
    ("channels_widened", "channels", "channel east of u_core0 and u_core4 widened to 14.06 um",
     lambda args, folder: channels_run(args, folder, 5.0), False, r"^FAIL channels: .*0-1 14\.060"),
    ("flat_good", "flat timing", "small two-level design with its parasitics",
     lambda args, folder: flat(args, folder), True, r"^PASS flat_timing"),
    ("flat_period", "flat timing", "core_clk period 20 ps",
     lambda args, folder: flat(args, folder, period=20), False, r"error func_SS: setup WNS -"),
    ("flat_unmatched", "flat timing", "a false path from a register that does not exist",
     lambda args, folder: flat(args, folder, unmatched=True), False, r"constraint matches nothing"),
    ("flat_unconstrained", "flat timing", "no output delay on dout",
     lambda args, folder: flat(args, folder, unconstrained=True), False, r"8 unconstrained endpoints"),
    ("flat_missing_spef", "flat timing", "partition SPEF missing",
     lambda args, folder: flat(args, folder, missing_spef=True), False, r"core\.spef is missing"),
    ("flat_no_top_spef", "flat timing", "top SPEF left out without the development option",
     lambda args, folder: flat(args, folder, no_top_spef=True), False, r"no top SPEF given"),
    ("gates_good", "macro clock gates", "three macro clock pins, each behind its own gate and buffer",
     lambda args, folder: gates_run(args, folder), True, r"^PASS macro_clock_gates: 3 macro clock pins"),
    ("gates_shared", "macro clock gates", "rclk and wclk of u_dec0 on one gated net",
     lambda args, folder: gates_run(args, folder, "shared"), False,
     r"fail u_dec0\.u_macro/rclk: pin net \S+ also reaches u_dec0\.u_macro/wclk(.*\n)*FAIL macro_clock_gates"),
    ("gates_tree", "macro clock gates", "clk of u_hard0 hung straight on a leaf net of the tree",
     lambda args, folder: gates_run(args, folder, "tree"), False,
     r"fail u_hard0\.u_macro/clk: .*driven by clkbuf_leaf \(BUFx12f\S+\), not BUFx16f"),
    ("gates_pair", "macro clock gates", "test enables on test_mode through an inverter pair",
     lambda args, folder: gates_run(args, folder, "pair"), True, r"^PASS macro_clock_gates: 3 macro clock pins"),
    ("gates_inverted", "macro clock gates", "test enables on the inverse of test_mode",
     lambda args, folder: gates_run(args, folder, "inverted"), False,
     r"fail u_dec0\.u_macro/rclk: test enable of \S+ is not test_mode: 1 inverters from test_mode"),
    ("spares_core_good", "spares", "two partition clusters, one behind a clock gate, a hold buffer in the chain",
     lambda args, folder: spares_run(args, folder, "bfd_core"), True,
     r"^PASS spares bfd_core: 2 clusters of 15 cells"),
    ("spares_top_good", "spares", "three top clusters, one on hclk, reset flops behind their scan muxes",
     lambda args, folder: spares_run(args, folder, "bfd_top"), True,
     r"^PASS spares bfd_top: 3 clusters of 16 cells"),
    ("spares_floating", "spares", "spare_0_1_nand0/B taken off its tie net",
     lambda args, folder: spares_run(args, folder, "bfd_core", "floating"), False,
     r"^  fail spare_0_1 inputs: spare_0_1_nand0/B unconnected(.*\n)*FAIL spares bfd_core"),
    ("spares_removed", "spares", "cluster spare_1_0 planned but left out of the top",
     lambda args, folder: spares_run(args, folder, "bfd_top", "removed"), False,
     r"^  fail spare_1_0 cells: none of its 16 cells in the layout(.*\n)*FAIL spares bfd_top"),
    ("spares_loaded", "spares", "spare_0_0_inv0/Y driving a functional NAND input",
     lambda args, folder: spares_run(args, folder, "bfd_core", "loaded"), False,
     r"^  fail spare_0_0 outputs: spare_0_0_inv0/Y on net spare_0_0_inv0_y loads logic0/B"),
    ("spares_unclocked", "spares", "spare_0_1_flop1/CLK left open",
     lambda args, folder: spares_run(args, folder, "bfd_core", "unclocked"), False,
     r"^  fail spare_0_1 flops: .*spare_0_1_flop1/CLK unconnected"),
    ("spares_reset_low", "spares", "spare_0_0_flop1/RESETN on the cluster's TIELO",
     lambda args, folder: spares_run(args, folder, "bfd_top", "reset_low"), False,
     r"^  fail spare_0_0 inputs: spare_0_0_flop1/RESETN on tielo, not tiehi"),
    ("spares_strip_chain", "spares", "spare_1_0 in the south edge strip, stitched between spine flops",
     lambda args, folder: spares_run(args, folder, "bfd_top", "strip_chain"), False,
     r"^  fail spare_1_0 flops: spare_1_0_flop0 in an edge strip, its chain neighbour func1 outside(.*\n)*FAIL spares bfd_top"),
    ("spares_mixed_chain", "spares", "the hclk cluster's flops stitched at the end of a core_clk chain",
     lambda args, folder: spares_run(args, folder, "bfd_top", "mixed_chain"), False,
     r"^  fail spare_0_1 flops: spare_0_1_flop0's chain neighbour func2 is clocked from core_clk"),
    ("spares_no_nets", "spares", "partition DEF without its NETS section",
     lambda args, folder: spares_run(args, folder, "bfd_core", "no_nets"), False,
     r"^FAIL spares bfd_core: cannot check, DEF \S+ has no NETS section"),
]


# ============================================================================
# Runs
# ============================================================================

def run_case(args, case):
    name, check, flaw, build, want_pass, pattern = case
    folder = os.path.abspath(os.path.join(args.build, name))
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    try:
        command = build(args, folder)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, status = "", "timed out"
    except (OSError, ValueError) as error:
        output, status = "input not built: %s" % error, "not run"
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(output)
    verdicts = [line for line in output.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    found = re.search(pattern, output, re.M) is not None
    if want_pass:
        ok = status == 0 and found
    else:
        ok = isinstance(status, int) and status != 0 and found
    return {"name": name, "check": check, "flaw": flaw, "want_pass": want_pass, "ok": ok, "status": status,
            "verdict": verdicts[-1] if verdicts else "(no verdict line)", "seconds": time.time() - start,
            "log": os.path.join(folder, "check.log")}


def main():
    args = arguments()
    os.makedirs(args.build, exist_ok=True)
    cases = [case for case in CASES if not args.only or case[0] in args.only]
    results = []
    for case in cases:
        result = run_case(args, case)
        results.append(result)
        print("%-4s %-20s %-17s exit %-3s %5.0f s  %s" % (
            "ok" if result["ok"] else "BAD", result["name"], result["check"], result["status"],
            result["seconds"], result["verdict"][:150]))
        if not result["ok"]:
            print("     expected %s; log %s" % ("a pass" if result["want_pass"] else "a failure for: " + result["flaw"],
                                                result["log"]))

    with open(os.path.join(args.build, "summary.txt"), "w") as handle:
        for result in results:
            handle.write("%s %s %s | %s | exit %s | %s\n" % (
                "ok" if result["ok"] else "BAD", result["name"], result["check"], result["flaw"],
                result["status"], result["verdict"]))

    bad = [result["name"] for result in results if not result["ok"]]
    failing = sum(1 for result in results if not result["want_pass"])
    if bad:
        print("FAIL checks_selftest: %d of %d cases wrong (%s)" % (len(bad), len(results), ", ".join(bad)))
        return 1
    print("PASS checks_selftest: %d broken inputs each failed their check, %d unbroken inputs passed" % (
        failing, len(results) - failing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
