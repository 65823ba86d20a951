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

# ============================================================================
# Functional patch: the changed cones, copied into the routed top
# ============================================================================

.PHONY: eco-edits

eco-edits: $(ECO)/patch/edits.tcl

$(ECO)/keys/edits.key: $(ECO)/1_synth.v $(TOP)/1_synth.v $(TOP)/6_final.odb FORCE
	@STAMP_SETTINGS="$(TOP_SYNTH_LIBS)" \
	  $(STAMP) $@ $(ECO)/1_synth.v $(TOP)/1_synth.v $(TOP)/6_final.v flow/eco/functional_patch.py

$(ECO)/patch/edits.tcl: $(ECO)/keys/edits.key
	@mkdir -p $(ECO)/logs
	python3 flow/eco/functional_patch.py --released $(TOP)/1_synth.v --patched $(ECO)/1_synth.v \
	  --routed $(TOP)/6_final.v --liberty $(TOP_SYNTH_LIBS) --out $(ECO)/patch \
	  > $(ECO)/logs/functional_patch.log 2>&1 || { tail -30 $(ECO)/logs/functional_patch.log; exit 1; }
	@tail -5 $(ECO)/patch/summary.txt

# ============================================================================
# Layout: patch, repair and route on the released top's routed database
# ============================================================================

.PHONY: eco-patch eco-repair eco-route eco-final eco-gds eco-timing eco-gate eco-views eco-handoff
.PHONY: eco-picture eco-equiv eco-report

# The released top as make top-layout rebuilds it, never written here
ECO_START = $(TOP)/6_final
ECO_EDITS = $(ECO)/patch/edits.tcl
ECO_SDC   = constraints/bfd_top_eco.sdc $(foreach mode,$(MODES),constraints/bfd_top_eco.$(mode).sdc)
ECO_FLOW  = flow/eco/eco.tcl $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib $(TOP_STAGE_FLOW) $(ECO_SDC)
ECO_ENV   = $(patsubst BUILD_DIR=%,BUILD_DIR=$(ECO),$(TOP_ENV)) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) \
            SDC_STEM=bfd_top_eco

eco-patch: $(ECO)/5_2_patch.odb

$(ECO)/keys/patch.key: $(ECO_EDITS) $(TOP)/6_final.odb FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $(ECO_EDITS) $(ECO_START).odb $(ECO_START).spef flow/eco/patch.tcl $(ECO_FLOW)

$(ECO)/5_2_patch.odb: $(ECO)/keys/patch.key
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(ECO_ENV) ECO_STEP=patch $(PNR_RUN) -log $(ECO)/logs/5_2_patch.log flow/eco/eco.tcl > /dev/null
	@grep -E "^(ECO|Scan):" $(ECO)/logs/5_2_patch.log

eco-repair: $(ECO)/5_3_repair.odb

$(ECO)/keys/repair.key: $(ECO)/5_2_patch.odb FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $< $(ECO)/5_2_patch.changes flow/eco/repair.tcl $(ECO_FLOW)

$(ECO)/5_3_repair.odb: $(ECO)/keys/repair.key
	$(ECO_ENV) ECO_STEP=repair $(PNR_RUN) -log $(ECO)/logs/5_3_repair.log flow/eco/eco.tcl > /dev/null
	@cat $(ECO)/reports/5_3_repair_before_summary.rpt $(ECO)/reports/5_3_repair_summary.rpt
	@grep -E "^ECO:" $(ECO)/logs/5_3_repair.log

eco-route: $(ECO)/5_4_eco.odb

$(ECO)/keys/route.key: $(ECO)/5_3_repair.odb FORCE
	@$(STAMP) $@ $< $(ECO)/5_3_repair.changes flow/eco/route.tcl $(ECO_FLOW)

$(ECO)/5_4_eco.odb: $(ECO)/keys/route.key
	$(ECO_ENV) ECO_STEP=route $(PNR_RUN) -log $(ECO)/logs/5_4_eco.log flow/eco/eco.tcl > /dev/null
	@grep -E "^(ECO|Route):" $(ECO)/logs/5_4_eco.log

# ============================================================================
# Fill, checks, extraction and results, by the top's own final stage
# ============================================================================

eco-final: $(ECO)/6_final.odb

$(ECO)/keys/final.key: $(ECO)/5_4_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS) flow/top/final.tcl $(TOP_STAGE_FLOW) $(ECO_SDC)

$(ECO)/6_final.odb: $(ECO)/keys/final.key
	$(ECO_ENV) $(PNR_RUN) -log $(ECO)/logs/6_final.log flow/top/final.tcl > /dev/null
	@cat $(ECO)/reports/6_final_layout.rpt $(ECO)/reports/6_final_summary.rpt

eco-gds: $(ECO)/6_final.gds

$(ECO)/keys/gds.key: $(ECO)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO)/6_final.def $(CORE)/6_final.gds $(CORE)/views/bfd_core.lef flow/gds.py

$(ECO)/6_final.gds: $(ECO)/keys/gds.key
	PARTITION_LEF=$(CORE)/views/bfd_core.lef klayout -zz -r flow/gds.py -rd def=$(ECO)/6_final.def -rd gds=$@ \
	  -rd top=bfd_top -rd blocks=$(CORE)/6_final.gds \
	  > $(ECO)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(ECO)/logs/6_final_gds.log

# ============================================================================
# Timing of the ECO top, every mode at the slow and fast corners
# ============================================================================

eco-timing: $(foreach mode,$(MODES),$(ECO)/reports/6_final_$(mode).rpt $(ECO)/reports/6_final_$(mode)_FF.rpt)

$(ECO)/keys/timing_6_final.key: $(ECO)/6_final.odb FORCE
	@$(STAMP) $@ $< $(ECO)/6_final.spef $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib flow/common.tcl flow/report.tcl \
	  constraints/bfd_top.sdc $(foreach mode,$(MODES),constraints/bfd_top.$(mode).sdc) $(ECO_SDC)

$(ECO)/reports/6_final_%_FF.rpt: $(ECO)/keys/timing_6_final.key
	$(ECO_ENV) STAGE=6_final MODE=$* CORNER=FF \
	  $(PNR_RUN) -log $(ECO)/logs/6_final_$*_FF_timing.log flow/report.tcl > /dev/null

$(ECO)/reports/6_final_%.rpt: $(ECO)/keys/timing_6_final.key
	$(ECO_ENV) STAGE=6_final MODE=$* CORNER=SS \
	  $(PNR_RUN) -log $(ECO)/logs/6_final_$*_timing.log flow/report.tcl > /dev/null

eco-gate: eco-timing $(ECO)/6_final.odb
	python3 flow/route_gate.py final bfd_top-eco $(ECO)

# ============================================================================
# Hand-off views of the ECO top, as the released top's
# ============================================================================

eco-views: $(ECO)/views/bfd_top.lef $(foreach corner,$(CORNERS),$(ECO)/views/bfd_top_$(corner).lib)

$(ECO)/keys/views.key: $(ECO)/6_final.odb FORCE
	@$(STAMP) $@ $< $(ECO)/6_final.spef $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib \
	  flow/common.tcl flow/views.tcl $(TOP_CONSTRAINTS) $(ECO_SDC)

$(ECO)/views/bfd_top_%.lib: $(ECO)/keys/views.key
	@mkdir -p $(ECO)/views
	$(ECO_ENV) STAGE=6_final CORNER=$* $(PNR_RUN) -log $(ECO)/logs/views_$*.log flow/views.tcl > /dev/null

$(ECO)/views/bfd_top.lef: $(ECO)/views/bfd_top_SS.lib
	@test -f $@

ECO_HANDOFF = $(ECO)/handoff

$(ECO)/keys/handoff_sdc.key: $(ECO)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO)/6_final.def $(ECO)/6_final.spef $(CORE)/views/bfd_core.lef \
	  $(foreach corner,$(CORNERS),$(CORE)/views/bfd_core_$(corner).lib) flow/common.tcl flow/handoff_sdc.tcl \
	  constraints/bfd_top.sdc $(foreach mode,$(MODES),constraints/bfd_top.$(mode).sdc) $(ECO_SDC)

$(ECO_HANDOFF)/bfd_top.%.sdc: $(ECO)/keys/handoff_sdc.key
	@mkdir -p $(ECO_HANDOFF)
	$(patsubst BUILD_DIR=%,BUILD_DIR=$(ECO),$(HANDOFF_TOP_ENV)) SDC_STEM=bfd_top_eco HANDOFF_TARGET=eco-handoff MODE=$* HANDOFF_SDC=$@ \
	  $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(ECO)/logs/handoff_$*_sdc.log 2>&1 \
	  || { tail -5 $(ECO)/logs/handoff_$*_sdc.log; exit 1; }

eco-handoff: eco-views eco-gds $(foreach mode,$(MODES),$(ECO_HANDOFF)/bfd_top.$(mode).sdc)
	python3 flow/handoff.py --level bfd_top --build $(ECO) --out $(ECO_HANDOFF) \
	  --stage eco --final-script flow/top/final.tcl --block-gds $(CORE)/6_final.gds \
	  --sdc-stem bfd_top_eco --target eco-handoff
	@cat $(ECO_HANDOFF)/bfd_top.manifest

# ============================================================================
# Picture with the patch's cells marked
# ============================================================================

eco-picture: runs/bfd_top_eco_layout.png

runs/bfd_top_eco_layout.png: $(ECO)/6_final.odb $(ECO)/5_4_eco.changes flow/eco/picture.tcl
	PARTITION_LEF=$(CORE)/views/bfd_core.lef PICTURE_DEF=$(ECO)/6_final.def PICTURE_FILE=$(abspath $@) \
	  PICTURE_CHANGES=$(ECO)/5_4_eco.changes PICTURE_LAYER=Pad PICTURE_MARK=4 PICTURE_RESOLUTION=0.25 \
	  $(VIEW_RUN) flow/eco/picture.tcl > $(ECO)/logs/6_final_picture.log

# ============================================================================
# Equivalence of the ECO top with the patched RTL
# ============================================================================

eco-equiv: $(ECO)/equiv/final.pass

$(ECO)/keys/equiv_final.key: $(ECO)/6_final.odb $(ECO_SRC)/applied FORCE
	@$(STAMP) $@ $(ECO)/6_final.v tools/equiv.sh $(ECO_TOP_RTL)

$(ECO)/equiv/final.pass: $(ECO)/keys/equiv_final.key
	@mkdir -p $(ECO)/equiv
	EQUIV_FILES="$(ECO_TOP_RTL)" EQUIV_CLOCKS="core_clk hclk" EQUIV_BLACKBOXES=bfd_core \
	  $(EQUIV_RUN) bfd_top $(ECO)/6_final.v final scan
	@touch $@

# ============================================================================
# The whole ECO, ending with its proof
# ============================================================================

eco-report: $(ECO)/reports/eco_summary.rpt

$(ECO)/reports/eco_summary.rpt: $(ECO)/6_final.odb $(ECO)/5_4_eco.changes flow/eco/summary.py \
                                $(foreach mode,$(MODES),$(ECO)/reports/6_final_$(mode).rpt $(ECO)/reports/6_final_$(mode)_FF.rpt)
	python3 flow/eco/summary.py --release $(TOP) --eco $(ECO) --out $@.tmp \
	  --except-out $(ECO)/reports/frozen_except.toml
	@mv $@.tmp $@

eco: eco-src eco-synth eco-gate eco-report eco-handoff eco-picture eco-equiv
