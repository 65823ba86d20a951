# ============================================================================
# eco.mk : functional ECO on the released top's routed database
# ============================================================================
#
# Included by the root Makefile. The released RTL and bench stay as they
# are; the ECO's patches are applied to copies under $(ECO)/src.

.PHONY: eco eco-src eco-synth

ECO         = $(BUILD)/eco
ECO_SRC     = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BENCH   = tb/bfd_tb_pkg.sv tb/bfd_tb.sv

# ============================================================================
# Patched sources
# ============================================================================

eco-src: $(ECO_SRC)/applied

$(ECO)/keys/src.key: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(TOP_RTL) $(ECO_BENCH)

$(ECO_SRC)/applied: $(ECO)/keys/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(TOP_RTL) $(ECO_SRC)/rtl/
	cp $(ECO_BENCH) $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

# ============================================================================
# Patched top, synthesized by the released script and settings
# ============================================================================

eco-synth: $(ECO)/1_synth.v

$(ECO)/keys/synth.key: $(ECO_SRC)/applied $(CORE)/views/bfd_core_SS.lib FORCE
	@STAMP_SETTINGS="$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(TOP_SYNTH_LIBS)" \
	  $(STAMP) $@ $(ECO_TOP_RTL) $(CORE)/views/bfd_core_SS.lib constraints/bfd_top.sdc \
	  constraints/bfd_top.func.sdc tools/synth.tcl

$(ECO)/1_synth.v: $(ECO)/keys/synth.key
	@mkdir -p $(ECO)/logs $(ECO)/synth_stages
	SYNTH_TOP=bfd_top SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_BLACKBOXES="bfd_core" \
	  SYNTH_SDC=constraints/bfd_top.func.sdc SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_STAGES=$(ECO)/synth_stages SYNTH_NETLIST=$@ \
	  $(SYNTH_RUN) > $(ECO)/logs/1_synth.log 2>&1 || { tail -30 $(ECO)/logs/1_synth.log; exit 1; }
	@grep -E "FLOW-040|Chip area|cells" $(ECO)/logs/1_synth.log | tail -5
