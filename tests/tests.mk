# ============================================================================
# tests.mk : project checks outside the sign-off command
# ============================================================================

# Included by the root Makefile after tools/tools.mk. SIM_RUN and PNR_RUN
# come from there. SIM_RUN is a command template in which each check fills
# {files} (a file list), {top} and {threads}.

CHECKS_BUILD   = build/checks
CHECKS_THREADS = 4
CHECKS_PYTHON  = python3

.PHONY: checks check-scan check-scan-core check-scan-top check-xcheck check-xcheck-top check-xcheck-core
.PHONY: check-slvt check-macro-slack check-mbist-gate check-mbist-gate-synth check-flat-timing
.PHONY: check-floorplan check-utilization check-chains check-channels check-spares checks-selftest

checks: check-scan check-xcheck check-slvt check-macro-slack check-mbist-gate check-mbist-gate-synth \
        check-floorplan check-utilization check-chains check-channels check-spares check-flat-timing check-disabled-core \
        check-extra-bench check-macro-clock-gates check-reset-values check-mbist-race check-codewords \
        check-framing-wait check-mutant-bench \
        check-port-enables check-ahb-reset check-reset-crossing check-core-reset-answer

# ============================================================================
# Scan shift through every chain
# ============================================================================

# Netlists default to each level's latest stitched stage.
# SCAN_CHAIN_CLOCKS=1 also holds every chain to one clock port.
SCAN_CORE_NETLIST ?=
SCAN_TOP_NETLIST  ?=
SCAN_CHAIN_CLOCKS ?=

check-scan: check-scan-core check-scan-top

check-scan-core:
	$(CHECKS_PYTHON) tests/scan/scan_shift.py --level bfd_core --build $(CHECKS_BUILD)/scan \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' \
	  $(if $(SCAN_CORE_NETLIST),--netlist $(SCAN_CORE_NETLIST)) $(if $(SCAN_CHAIN_CLOCKS),--chain-clocks)

check-scan-top:
	$(CHECKS_PYTHON) tests/scan/scan_shift.py --level bfd_top --build $(CHECKS_BUILD)/scan \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' \
	  $(if $(SCAN_TOP_NETLIST),--netlist $(SCAN_TOP_NETLIST)) \
	  $(if $(SCAN_CORE_NETLIST),--core-netlist $(SCAN_CORE_NETLIST)) $(if $(SCAN_CHAIN_CLOCKS),--chain-clocks)

# ============================================================================
# Four-state reset check
# ============================================================================

# The top runs on its RTL (rtl/ or XCHECK_TOP_RTL_DIR), or on
# XCHECK_TOP_NETLIST with XCHECK_CORE_NETLIST inside it.
XCHECK_CORE_NETLIST ?= build/bfd_core/1_synth.v
XCHECK_TOP_NETLIST  ?=
XCHECK_TOP_RTL_DIR  ?=

check-xcheck: check-xcheck-top check-xcheck-core

check-xcheck-top:
	$(CHECKS_PYTHON) tests/xcheck/xcheck.py --level bfd_top --build $(CHECKS_BUILD)/xcheck \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' \
	  $(if $(XCHECK_TOP_NETLIST),--top-netlist $(XCHECK_TOP_NETLIST) --netlist $(XCHECK_CORE_NETLIST)) \
	  $(if $(XCHECK_TOP_RTL_DIR),--rtl-dir $(XCHECK_TOP_RTL_DIR))

check-xcheck-core:
	$(CHECKS_PYTHON) tests/xcheck/xcheck.py --level bfd_core --build $(CHECKS_BUILD)/xcheck \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' --netlist $(XCHECK_CORE_NETLIST)

# ============================================================================
# Register values after each reset against the specification's tables
# ============================================================================

.PHONY: check-reset-values

# The top's RTL, the register map of the interface and the table of state
# registers of the specification
RESET_VALUES_RTL_DIR ?= rtl

check-reset-values:
	$(CHECKS_PYTHON) tests/reset_values/reset_values.py --rtl-dir $(RESET_VALUES_RTL_DIR) \
	  --build $(CHECKS_BUILD)/reset_values --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)'

# ============================================================================
# SLVT share, each level and in all
# ============================================================================

# Netlists default to each level's latest stage
SLVT_CORE_NETLIST ?=
SLVT_TOP_NETLIST  ?=

check-slvt:
	$(CHECKS_PYTHON) tests/slvt_share.py \
	  $(if $(SLVT_CORE_NETLIST),--core-netlist $(SLVT_CORE_NETLIST)) \
	  $(if $(SLVT_TOP_NETLIST),--top-netlist $(SLVT_TOP_NETLIST))

# ============================================================================
# Setup slack on the partition's macro paths, func mode
# ============================================================================

# The flow's func report of the latest stage is read where it lists the
# macro paths, else the stage's database is timed by macro_slack.tcl.
MACRO_SLACK_STAGE ?=

check-macro-slack: THREADS = $(CHECKS_THREADS)
check-macro-slack:
	$(CHECKS_PYTHON) tests/macro_slack.py --build $(CHECKS_BUILD)/macro_slack --pnr '$(PNR_RUN)' \
	  $(if $(MACRO_SLACK_STAGE),--stage $(MACRO_SLACK_STAGE))

# ============================================================================
# MBIST run over AHB on the netlists of both levels
# ============================================================================

# The latest netlists by default, the synthesized ones in the second target.
# Runs: clean, planted faults, and a partition held from done until the
# time-out (65,535 cycles, about three minutes), which the second target skips.
MBIST_TOP_NETLIST  ?=
MBIST_CORE_NETLIST ?=
MBIST_RUNS         ?= clean faults timeout

check-mbist-gate:
	$(CHECKS_PYTHON) tests/mbist_gate/mbist_gate.py --build $(CHECKS_BUILD)/mbist_gate \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' --runs $(MBIST_RUNS) \
	  $(if $(MBIST_TOP_NETLIST),--top-netlist $(MBIST_TOP_NETLIST)) \
	  $(if $(MBIST_CORE_NETLIST),--core-netlist $(MBIST_CORE_NETLIST))

check-mbist-gate-synth:
	$(CHECKS_PYTHON) tests/mbist_gate/mbist_gate.py --build $(CHECKS_BUILD)/mbist_gate_synth \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' --runs clean faults \
	  --top-netlist build/bfd_top/1_synth.v --core-netlist build/bfd_core/1_synth.v

# ============================================================================
# Flat timing of both levels, every mode at the slow and fast corners
# ============================================================================

FLAT_TOP_NETLIST  ?= build/bfd_top/6_final.v
FLAT_TOP_SPEF     ?= build/bfd_top/6_final.spef
FLAT_CORE_NETLIST ?= build/bfd_core/6_final.v
FLAT_CORE_SPEF    ?= build/bfd_core/6_final.spef
FLAT_MODES        ?= func mbist shift
FLAT_CORNERS      ?= SS FF

# Constraints as MODE=FILE, by default constraints/bfd_top.MODE.sdc
FLAT_SDC          ?=

# FLAT_NO_TOP_PARASITICS=1 times a placed top without its SPEF. Such a run
# is for developing the check only and says so on its verdict line.
FLAT_NO_TOP_PARASITICS ?=

# One thread a session, as many sessions as the checks' thread budget
check-flat-timing: THREADS = 1
check-flat-timing:
	$(CHECKS_PYTHON) tests/flat_timing/flat_timing.py --build $(CHECKS_BUILD)/flat_timing \
	  --pnr '$(PNR_RUN)' --jobs $(CHECKS_THREADS) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --top-netlist $(FLAT_TOP_NETLIST) --core-netlist $(FLAT_CORE_NETLIST) --core-spef $(FLAT_CORE_SPEF) \
	  $(foreach item,$(FLAT_SDC),--sdc $(item)) \
	  $(if $(FLAT_NO_TOP_PARASITICS),--no-top-parasitics,--top-spef $(FLAT_TOP_SPEF))

# Failing endpoints and clock arrivals of both levels timed flat, for the
# gap table of a release (flow/gap_table.py)
FLAT_GAP_BUILD ?= $(CHECKS_BUILD)/flat_gap

flat-gap: $(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS),$(FLAT_GAP_BUILD)/flat_$(mode)_$(corner).tsv))

$(FLAT_GAP_BUILD)/flat_%.tsv: $(FLAT_TOP_NETLIST) $(FLAT_CORE_NETLIST) flow/timing_gap_flat.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) GAP_OUTPUT=$@ \
	  CORE_NETLIST=$(FLAT_CORE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  CORE_SPEF=$(FLAT_CORE_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  $(PNR_RUN) -log $(@:.tsv=.log) flow/timing_gap_flat.tcl > /dev/null

# ============================================================================
# Floorplan and scan targets of the placed layouts
# ============================================================================

FLOORPLAN_TOP_DEF  ?= build/bfd_top/3_place.def
FLOORPLAN_CORE_DEF ?= build/bfd_core/3_place.def
FLOORPLAN_CORE_LEF ?= build/bfd_core/views/bfd_core.lef

check-floorplan:
	$(CHECKS_PYTHON) tests/check_floorplan.py --top-def $(FLOORPLAN_TOP_DEF) \
	  --partition-def $(FLOORPLAN_CORE_DEF) --partition-lef $(FLOORPLAN_CORE_LEF)

# ============================================================================
# Utilization, chains and channels of the routed layouts
# ============================================================================

ROUTED_TOP_DEF  ?= build/bfd_top/6_final.def
ROUTED_CORE_DEF ?= build/bfd_core/6_final.def
ROUTED_DEFS      = --top-def $(ROUTED_TOP_DEF) --partition-def $(ROUTED_CORE_DEF)

check-utilization:
	$(CHECKS_PYTHON) tests/layout_targets.py utilization $(ROUTED_DEFS)

check-chains:
	$(CHECKS_PYTHON) tests/layout_targets.py chains $(ROUTED_DEFS)

check-channels:
	$(CHECKS_PYTHON) tests/layout_targets.py channels $(ROUTED_DEFS)

# ============================================================================
# Spare clusters of the routed layouts against their plans
# ============================================================================

SPARES_CORE_PLAN ?= flow/spares/bfd_core.tsv
SPARES_TOP_PLAN  ?= flow/spares/bfd_top.tsv
SPARES_CORE_LEF  ?= build/bfd_core/views/bfd_core.lef

# Both levels run, so one failing level does not hide the other. A trial
# build's SPARE_CLUSTERS holds the check to the plans' first clusters too.
SPARES_ARGS = $(if $(SPARE_CLUSTERS),--clusters $(SPARE_CLUSTERS))

check-spares:
	status=0; \
	$(CHECKS_PYTHON) tests/spares/check_spares.py --level bfd_core --def $(ROUTED_CORE_DEF) \
	  --plan $(SPARES_CORE_PLAN) $(SPARES_ARGS) || status=1; \
	$(CHECKS_PYTHON) tests/spares/check_spares.py --level bfd_top --def $(ROUTED_TOP_DEF) \
	  --plan $(SPARES_TOP_PLAN) --partition-lef $(SPARES_CORE_LEF) $(SPARES_ARGS) || status=1; \
	exit $$status

# ============================================================================
# Macro clock pins, each driven through its own gate
# ============================================================================

.PHONY: check-macro-clock-gates

# The placed partition, after the clock tree and routed
MACRO_GATE_DEFS ?= $(foreach stage,3_place 4_cts 6_final,build/bfd_core/$(stage).def)

check-macro-clock-gates:
	$(CHECKS_PYTHON) tests/macro_clock_gates.py --def $(MACRO_GATE_DEFS)

# ============================================================================
# One partition disabled and held silent
# ============================================================================

.PHONY: check-disabled-core check-disabled-core-rtl check-disabled-core-netlist

# The top's RTL, then its routed netlist with the partition's
DISABLED_CORE_TOP_NETLIST  ?= build/bfd_top/6_final.v
DISABLED_CORE_CORE_NETLIST ?= build/bfd_core/6_final.v

check-disabled-core: check-disabled-core-rtl check-disabled-core-netlist

check-disabled-core-rtl:
	$(CHECKS_PYTHON) tests/disabled_core/disabled_core.py --rtl --rtl-dir rtl \
	  --build $(CHECKS_BUILD)/disabled_core --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)'

check-disabled-core-netlist:
	$(CHECKS_PYTHON) tests/disabled_core/disabled_core.py --top-netlist $(DISABLED_CORE_TOP_NETLIST) \
	  --core-netlist $(DISABLED_CORE_CORE_NETLIST) --build $(CHECKS_BUILD)/disabled_core \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)'

# ============================================================================
# Extra benches of the top on its RTL
# ============================================================================

.PHONY: check-extra-bench

# Every run of the [[extra_bench]] tables of the top's sign-off configuration.
# EXTRA_BENCH_CASES points the benches at another case folder.
EXTRA_BENCH_CASES ?=

check-extra-bench:
	$(CHECKS_PYTHON) tests/extra_bench/extra_bench.py --config signoff/bfd_top.toml \
	  --build $(CHECKS_BUILD)/extra_bench --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' \
	  $(if $(EXTRA_BENCH_CASES),--cases $(EXTRA_BENCH_CASES))

# ============================================================================
# MBIST starts against a frame's first beat
# ============================================================================

.PHONY: check-mbist-race

# The top's RTL (rtl/ or MBIST_RACE_RTL_DIR) at the design's core period
MBIST_RACE_RTL_DIR ?=

check-mbist-race:
	$(CHECKS_PYTHON) tests/mbist_race/mbist_race.py --build $(CHECKS_BUILD)/mbist_race \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' $(if $(MBIST_RACE_RTL_DIR),--rtl-dir $(MBIST_RACE_RTL_DIR))

# ============================================================================
# Decoded results against their codewords, revisiting strides
# ============================================================================

.PHONY: check-codewords

# The top's RTL (rtl/ or CODEWORDS_RTL_DIR) at the design's core period
CODEWORDS_RTL_DIR ?=

check-codewords:
	$(CHECKS_PYTHON) tests/codewords/codewords.py --build $(CHECKS_BUILD)/codewords \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' $(if $(CODEWORDS_RTL_DIR),--rtl-dir $(CODEWORDS_RTL_DIR))

# ============================================================================
# Framing-error frames behind results held on host_
# ============================================================================

.PHONY: check-framing-wait

# The top's RTL (rtl/ or FRAMING_WAIT_RTL_DIR) at the design's core period
FRAMING_WAIT_RTL_DIR ?=

check-framing-wait:
	$(CHECKS_PYTHON) tests/framing_wait/framing_wait.py --build $(CHECKS_BUILD)/framing_wait \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' $(if $(FRAMING_WAIT_RTL_DIR),--rtl-dir $(FRAMING_WAIT_RTL_DIR))

# ============================================================================
# Surviving mutants caught by the RTL's assertions
# ============================================================================

.PHONY: check-mutant-bench

# The top's RTL (rtl/ or MUTANT_BENCH_RTL_DIR), copied once for each mutant
MUTANT_BENCH_RTL_DIR ?=

check-mutant-bench:
	$(CHECKS_PYTHON) tests/mutant_bench/mutant_bench.py --build $(CHECKS_BUILD)/mutant_bench \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' $(if $(MUTANT_BENCH_RTL_DIR),--rtl-dir $(MUTANT_BENCH_RTL_DIR))

# ============================================================================
# Transfers at the first edge after hresetn, and fabric reset crossings
# ============================================================================

.PHONY: check-ahb-reset check-reset-crossing

# The top's RTL (rtl/ or AHB_RESET_RTL_DIR) behind a bus multiplexer, then
# again with the slave's reset sources released one hclk edge apart
AHB_RESET_RTL_DIR ?=

check-ahb-reset:
	$(CHECKS_PYTHON) tests/ahb_reset/ahb_reset.py --build $(CHECKS_BUILD)/ahb_reset \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' $(if $(AHB_RESET_RTL_DIR),--rtl-dir $(AHB_RESET_RTL_DIR))

# The top's RTL (rtl/ or RESET_CROSSING_RTL_DIR) flattened by the open
# synthesis tool, after the check's own four cases
RESET_CROSSING_RTL_DIR ?=

check-reset-crossing:
	$(CHECKS_PYTHON) tests/reset_crossing/reset_crossing.py --build $(CHECKS_BUILD)/reset_crossing \
	  $(if $(RESET_CROSSING_RTL_DIR),--rtl-dir $(RESET_CROSSING_RTL_DIR))

# ============================================================================
# Core accesses against a core reset that reaches each flop at its own instant
# ============================================================================

.PHONY: check-core-reset-answer

# The register block's RTL (rtl/ or CORE_RESET_ANSWER_RTL_DIR), its core reset
# flops listed by the open synthesis tool, with hclk at 1,336 and 1,428 ps
CORE_RESET_ANSWER_RTL_DIR ?=

check-core-reset-answer:
	$(CHECKS_PYTHON) tests/core_reset_answer/core_reset_answer.py --build $(CHECKS_BUILD)/core_reset_answer \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' $(if $(CORE_RESET_ANSWER_RTL_DIR),--rtl-dir $(CORE_RESET_ANSWER_RTL_DIR))

# ============================================================================
# Registered macro port enables against release 1.3
# ============================================================================

.PHONY: check-port-enables

# The top's RTL (rtl/ or PORT_ENABLES_RTL_DIR) with a reference in every partition
PORT_ENABLES_RTL_DIR ?=

check-port-enables:
	$(CHECKS_PYTHON) tests/port_enables/port_enables.py --build $(CHECKS_BUILD)/port_enables \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' $(if $(PORT_ENABLES_RTL_DIR),--rtl-dir $(PORT_ENABLES_RTL_DIR))

# ============================================================================
# Every check on a broken input of its own
# ============================================================================

# The flat timing cases run one session of one thread at a time.
checks-selftest: THREADS = 1
checks-selftest:
	$(CHECKS_PYTHON) tests/selftest/selftest.py --build $(CHECKS_BUILD)/selftest \
	  --threads $(CHECKS_THREADS) --sim '$(SIM_RUN)' --pnr '$(PNR_RUN)'
