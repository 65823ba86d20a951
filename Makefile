# ============================================================================
# Makefile : flow stages of the partition and the top level
# ============================================================================

include tools/tools.mk

THREADS      = 8
BUILD        = build
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM

# Each stage depends on a key file that holds a hash of its inputs and
# settings. The key is rewritten only when that hash moves, so a stage
# restarts when the content of its inputs changes, not their dates.
STAMP        = flow/stamp.sh

.PHONY: all bfd_core bfd_top clean env FORCE
.PHONY: core-synth core-floorplan core-place core-check core-equiv core-views core-insertion core-timing top-synth top-equiv
.PHONY: core-gap top-gap flat-gap core-cts core-groute core-route core-final core-gds core-gate core-picture

all: bfd_core bfd_top

# ============================================================================
# Kit views
# ============================================================================

VT_LIBS = RVT LVT SLVT
VT_LEFS = R L SL

corner_libs = $(sort $(filter-out %_FAKE.lib %_250407.lib.gz, \
    $(foreach vt,$(VT_LIBS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))))

MACRO_CELLS = fakeram7_128x64 fakeregfile_128x64
MACRO_LIBS  = $(foreach cell,$(MACRO_CELLS),$(LIB_DIR)/$(cell).lib)
MACRO_LEFS  = $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
TECH_LEF    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS   = $(foreach vt,$(VT_LEFS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Typical-only macro views close every corner's list
export LIBS_SS = $(call corner_libs,SS) $(MACRO_LIBS)
export LIBS_TT = $(call corner_libs,TT) $(MACRO_LIBS)
export LIBS_FF = $(call corner_libs,FF) $(MACRO_LIBS)
export TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR THREADS

# Cells without a scan twin, latches, negative-edge flops and the kit's
# congestion-prone thin cells stay out of both synthesis and repair.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*
SYNTH_DONT_USE  = $(LAYOUT_DONT_USE) SDF* ICG*

# A trial build takes only the first SPARE_CLUSTERS lines of each level's
# spare plan (flow/spares/*.tsv); unset, every cluster is placed.
SPARE_CLUSTERS ?=
export SPARE_CLUSTERS

# ============================================================================
# Sources
# ============================================================================

TOP_ONLY_RTL = $(wildcard rtl/bfd_top*.sv rtl/bfd_regs*.sv rtl/bfd_loader*.sv \
                          rtl/bfd_hub*.sv rtl/bfd_compare*.sv rtl/bfd_unload*.sv \
                          rtl/bfd_mbist_seq*.sv rtl/bfd_fw_*.sv rtl/bfd_spine*.sv)
PACKAGES     = $(wildcard rtl/bfd_pkg.sv rtl/bfd_*_pkg.sv)
CORE_RTL    ?= $(PACKAGES) $(filter-out $(PACKAGES) $(TOP_ONLY_RTL),$(wildcard rtl/*.sv))
TOP_RTL     ?= $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/*.sv))

# ============================================================================
# bfd_core: synthesis
# ============================================================================

CORE = $(BUILD)/bfd_core

core-synth: $(CORE)/1_synth.v

$(CORE)/keys/synth.key: FORCE
	@STAMP_SETTINGS="$(CORE_SYNTH_EFFORT) $(SYNTH_DONT_USE) $(LIBS_SS)" \
	  $(STAMP) $@ $(CORE_RTL) constraints/bfd_core.sdc constraints/bfd_core.func.sdc tools/synth.tcl

$(CORE)/1_synth.v: $(CORE)/keys/synth.key
	@mkdir -p $(CORE)/logs $(CORE)/synth_stages
	SYNTH_TOP=bfd_core SYNTH_FILES="$(CORE_RTL)" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/bfd_core.func.sdc SYNTH_LIBS="$(LIBS_SS)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(CORE_SYNTH_EFFORT) \
	  SYNTH_STAGES=$(CORE)/synth_stages SYNTH_NETLIST=$@ \
	  $(SYNTH_RUN) > $(CORE)/logs/1_synth.log 2>&1 || { tail -30 $(CORE)/logs/1_synth.log; exit 1; }
	@grep -E "FLOW-040|Chip area|cells" $(CORE)/logs/1_synth.log | tail -5

# ============================================================================
# bfd_core: floorplan, macros, pins, taps, power grid and scan flop swap
# ============================================================================

core-floorplan: $(CORE)/2_floorplan.odb

FLOORPLAN_SCRIPTS = flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                    flow/pdn.tcl flow/scan_swap.tcl flow/settings/bfd_core.floorplan.tcl \
                    flow/layout_files.py flow/macros.py flow/pins.py flow/spares.tcl flow/spares/bfd_core.tsv

$(CORE)/keys/floorplan.key: $(CORE)/1_synth.v FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE) $(SPARE_CLUSTERS)" \
	  $(STAMP) $@ $< $(FLOORPLAN_SCRIPTS) constraints/bfd_core.sdc constraints/bfd_core.func.sdc $(PNR_HOOKS)

$(CORE)/2_floorplan.odb: $(CORE)/keys/floorplan.key
	@mkdir -p $(CORE)/logs $(CORE)/reports
	LEVEL=bfd_core BUILD_DIR=$(CORE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) -log $(CORE)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

# ============================================================================
# bfd_core: global placement, scan stitching and detailed placement
# ============================================================================

core-place: $(CORE)/3_place.odb

PLACE_SCRIPTS = flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/settings/bfd_core.floorplan.tcl \
                flow/settings/bfd_core.place.tcl

$(CORE)/keys/place.key: $(CORE)/2_floorplan.odb FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $< $(PLACE_SCRIPTS) constraints/bfd_core.sdc constraints/bfd_core.func.sdc $(PNR_HOOKS)

$(CORE)/3_place.odb: $(CORE)/keys/place.key
	LEVEL=bfd_core BUILD_DIR=$(CORE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) -log $(CORE)/logs/3_place.log flow/place.tcl > /dev/null

# ============================================================================
# bfd_core: placed design against the floorplan and scan targets
# ============================================================================

core-check: $(CORE)/reports/3_place_check.rpt

$(CORE)/keys/check.key: $(CORE)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl flow/check.tcl flow/settings/bfd_core.floorplan.tcl flow/settings/bfd_core.place.tcl

$(CORE)/reports/3_place_check.rpt: $(CORE)/keys/check.key
	LEVEL=bfd_core BUILD_DIR=$(CORE) STAGE=3_place PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_RUN) -log $(CORE)/logs/3_place_check.log flow/check.tcl > $@.tmp \
	  || { grep -E "^(PASS|FAIL|CHECK)" $@.tmp; exit 1; }
	@grep -E "^(PASS|FAIL|CHECK)" $@.tmp | tee $@
	@rm -f $@.tmp

# ============================================================================
# bfd_core: equivalence of the synthesized and placed netlists with the RTL
# ============================================================================

core-equiv: $(CORE)/equiv/synth.pass $(CORE)/equiv/place.pass $(CORE)/equiv/final.pass

$(CORE)/keys/equiv_synth.key: $(CORE)/1_synth.v FORCE
	@$(STAMP) $@ $< tools/equiv.sh $(CORE_RTL)

$(CORE)/equiv/synth.pass: $(CORE)/keys/equiv_synth.key
	EQUIV_FILES="$(CORE_RTL)" EQUIV_CLOCKS=core_clk $(EQUIV_RUN) bfd_core $(CORE)/1_synth.v synth
	@touch $@

# The placed netlist holds the stitched chains, compared with scan_en low.
$(CORE)/keys/equiv_place.key: $(CORE)/3_place.odb FORCE
	@$(STAMP) $@ $(CORE)/3_place.v tools/equiv.sh $(CORE_RTL)

$(CORE)/equiv/place.pass: $(CORE)/keys/equiv_place.key
	EQUIV_FILES="$(CORE_RTL)" EQUIV_CLOCKS=core_clk $(EQUIV_RUN) bfd_core $(CORE)/3_place.v place scan
	@touch $@

# The routed netlist is the last one of the flow.
$(CORE)/keys/equiv_final.key: $(CORE)/6_final.odb FORCE
	@$(STAMP) $@ $(CORE)/6_final.v tools/equiv.sh $(CORE_RTL)

$(CORE)/equiv/final.pass: $(CORE)/keys/equiv_final.key
	EQUIV_FILES="$(CORE_RTL)" EQUIV_CLOCKS=core_clk $(EQUIV_RUN) bfd_core $(CORE)/6_final.v final scan
	@touch $@

# ============================================================================
# bfd_core: clock tree, macro clock pins, repair at both corners
# ============================================================================

core-cts: $(CORE)/4_cts.odb

LAYOUT_ENV     = LEVEL=bfd_core BUILD_DIR=$(CORE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS)
CORE_SDC       = constraints/bfd_core.sdc constraints/bfd_core.func.sdc
CTS_SCRIPTS    = flow/common.tcl flow/cts.tcl flow/hold_repair.tcl flow/settings/bfd_core.floorplan.tcl \
                 flow/settings/bfd_core.place.tcl flow/settings/bfd_core.cts.tcl
ROUTE_SETTINGS = flow/common.tcl flow/hold_repair.tcl flow/settings/bfd_core.floorplan.tcl \
                 flow/settings/bfd_core.cts.tcl flow/settings/bfd_core.route.tcl

$(CORE)/keys/cts.key: $(CORE)/3_place.odb FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" $(STAMP) $@ $< $(CTS_SCRIPTS) $(CORE_SDC) $(PNR_HOOKS)

$(CORE)/4_cts.odb: $(CORE)/keys/cts.key
	$(LAYOUT_ENV) $(PNR_RUN) -log $(CORE)/logs/4_cts.log flow/cts.tcl > /dev/null
	@cat $(CORE)/reports/4_cts_summary.rpt

# ============================================================================
# bfd_core: global route, repair on its estimates, antennas
# ============================================================================

core-groute: $(CORE)/5_1_groute.odb

$(CORE)/keys/groute.key: $(CORE)/4_cts.odb FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" $(STAMP) $@ $< flow/groute.tcl $(ROUTE_SETTINGS) $(CORE_SDC) $(PNR_HOOKS)

# Detailed routing starts only from a global route without overflow and
# with setup nearly met, so the stage fails otherwise.
$(CORE)/5_1_groute.odb: $(CORE)/keys/groute.key
	$(LAYOUT_ENV) $(PNR_RUN) -log $(CORE)/logs/5_1_groute.log flow/groute.tcl > /dev/null
	@cat $(CORE)/reports/5_1_groute_summary.rpt
	python3 flow/route_gate.py groute

# ============================================================================
# bfd_core: detailed route
# ============================================================================

core-route: $(CORE)/5_2_route.odb

$(CORE)/keys/route.key: $(CORE)/5_1_groute.odb FORCE
	@$(STAMP) $@ $< $(CORE)/5_1_groute.guide flow/route.tcl $(ROUTE_SETTINGS) $(CORE_SDC) $(PNR_HOOKS)

$(CORE)/5_2_route.odb: $(CORE)/keys/route.key
	$(LAYOUT_ENV) $(PNR_RUN) -log $(CORE)/logs/5_2_route.log flow/route.tcl > /dev/null
	@grep -E "^Route:" $(CORE)/logs/5_2_route.log

# ============================================================================
# bfd_core: fillers, final netlist, DEF and parasitics, layout checks
# ============================================================================

core-final: $(CORE)/6_final.odb

$(CORE)/keys/final.key: $(CORE)/5_2_route.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl $(ROUTE_SETTINGS) $(CORE_SDC) $(PNR_HOOKS)

$(CORE)/6_final.odb: $(CORE)/keys/final.key
	$(LAYOUT_ENV) $(PNR_RUN) -log $(CORE)/logs/6_final.log flow/final.tcl > /dev/null
	@cat $(CORE)/reports/6_final_layout.rpt $(CORE)/reports/6_final_flow_summary.rpt

# The level's final SPEF, extracted from the DEF as sign-off extracts. The
# final reports, views, insertion, flat timing and hand-off read it.
$(CORE)/keys/reference_final.key: $(CORE)/6_final.odb FORCE
	@$(STAMP) $@ $(CORE)/6_final.def flow/reference_spef.tcl flow/common.tcl

$(CORE)/6_final.spef: $(CORE)/keys/reference_final.key
	$(LAYOUT_ENV) PNR_HOOKS= STAGE=6_final REFERENCE_SPEF=$@ $(RCX_RUN) flow/reference_spef.tcl \
	  > $(CORE)/logs/6_final_reference.log 2>&1 || { tail -5 $(CORE)/logs/6_final_reference.log; exit 1; }
	@grep -E "^Reference extraction:" $(CORE)/logs/6_final_reference.log

# ============================================================================
# bfd_core: GDS, the routed DEF merged with the kit's cell layouts
# ============================================================================

core-gds: $(CORE)/6_final.gds

$(CORE)/keys/gds.key: $(CORE)/6_final.odb FORCE
	@$(STAMP) $@ $(CORE)/6_final.def flow/gds.py

$(CORE)/6_final.gds: $(CORE)/keys/gds.key
	klayout -zz -r flow/gds.py -rd def=$(CORE)/6_final.def -rd gds=$@ -rd top=bfd_core \
	  > $(CORE)/logs/6_final_gds.log 2>&1 || { tail -20 $(CORE)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(CORE)/logs/6_final_gds.log

# ============================================================================
# bfd_core: timing, every mode at the slow and fast corners
# ============================================================================

MODES = func mbist shift

# Placement is timed at the slow corner, the routed design at both.
core-timing: $(foreach mode,$(MODES),$(CORE)/reports/3_place_$(mode).rpt) \
             $(foreach mode,$(MODES),$(CORE)/reports/6_final_$(mode).rpt $(CORE)/reports/6_final_$(mode)_FF.rpt)

$(CORE)/keys/timing_%.key: $(CORE)/%.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl flow/report.tcl constraints/bfd_core.sdc \
	  $(foreach mode,$(MODES),constraints/bfd_core.$(mode).sdc)

$(CORE)/keys/timing_6_final.key: $(CORE)/6_final.odb $(CORE)/6_final.spef FORCE
	@$(STAMP) $@ $< $(CORE)/6_final.spef flow/common.tcl flow/report.tcl constraints/bfd_core.sdc \
	  $(foreach mode,$(MODES),constraints/bfd_core.$(mode).sdc)

$(CORE)/reports/3_place_%.rpt: $(CORE)/keys/timing_3_place.key
	$(LAYOUT_ENV) STAGE=3_place MODE=$* CORNER=SS \
	  $(PNR_RUN) -log $(CORE)/logs/3_place_$*_timing.log flow/report.tcl > /dev/null

$(CORE)/reports/6_final_%_FF.rpt: $(CORE)/keys/timing_6_final.key
	$(LAYOUT_ENV) STAGE=6_final MODE=$* CORNER=FF \
	  $(PNR_RUN) -log $(CORE)/logs/6_final_$*_FF_timing.log flow/report.tcl > /dev/null

$(CORE)/reports/6_final_%.rpt: $(CORE)/keys/timing_6_final.key
	$(LAYOUT_ENV) STAGE=6_final MODE=$* CORNER=SS \
	  $(PNR_RUN) -log $(CORE)/logs/6_final_$*_timing.log flow/report.tcl > /dev/null

# ============================================================================
# bfd_core: failing endpoints and clock arrivals of the routed partition
# ============================================================================

GAP_MODES   = func mbist
GAP_CORNERS = SS FF

core-gap: $(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS),$(CORE)/gap/$(mode)_$(corner).tsv))

$(CORE)/gap/%.tsv: $(CORE)/keys/timing_6_final.key flow/timing_gap.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) STAGE=6_final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) GAP_OUTPUT=$@ \
	  $(PNR_RUN) -log $(CORE)/logs/gap_$*.log flow/timing_gap.tcl > /dev/null

# ============================================================================
# bfd_core: abstract and timing views for the top level
# ============================================================================

CORNERS = SS TT FF

core-views: $(CORE)/views/bfd_core.lef $(foreach corner,$(CORNERS),$(CORE)/views/bfd_core_$(corner).lib)

$(CORE)/keys/views.key: $(CORE)/6_final.odb $(CORE)/6_final.spef FORCE
	@$(STAMP) $@ $< $(CORE)/6_final.spef flow/common.tcl flow/views.tcl $(CORE_SDC)

# One session a corner, because a session with several corners gives every
# view the slow corner's clock-to-output.
$(CORE)/views/bfd_core_%.lib: $(CORE)/keys/views.key
	@mkdir -p $(CORE)/views
	$(LAYOUT_ENV) STAGE=6_final CORNER=$* \
	  $(PNR_RUN) -log $(CORE)/logs/views_$*.log flow/views.tcl > /dev/null

$(CORE)/views/bfd_core.lef: $(CORE)/views/bfd_core_SS.lib
	@test -f $@

# Mean register clock insertion at the corners that the top's tree is
# built for, against the slew at the clock pin
INSERTION_CORNERS = SS FF

core-insertion: $(foreach corner,$(INSERTION_CORNERS),$(CORE)/views/bfd_core_$(corner)_insertion.tcl)

$(CORE)/keys/insertion.key: $(CORE)/6_final.odb $(CORE)/6_final.spef FORCE
	@$(STAMP) $@ $< $(CORE)/6_final.spef flow/common.tcl flow/clock_insertion.tcl $(CORE_SDC)

$(CORE)/views/bfd_core_%_insertion.tcl: $(CORE)/keys/insertion.key $(CORE)/views/bfd_core_%.lib
	$(LAYOUT_ENV) STAGE=6_final CORNER=$* INSERTION_VIEW=$(CORE)/views/bfd_core_$*.lib INSERTION_OUTPUT=$@ \
	  $(PNR_RUN) -log $(CORE)/logs/insertion_$*.log flow/clock_insertion.tcl > /dev/null
	@grep "^Clock insertion" $(CORE)/logs/insertion_$*.log

# ============================================================================
# bfd_core: routed design against its checks and the pending list
# ============================================================================

core-gate: core-timing $(CORE)/6_final.odb
	python3 flow/route_gate.py final

# ============================================================================
# bfd_core: layout picture of the routed partition
# ============================================================================

core-picture: runs/bfd_core_layout.png

runs/bfd_core_layout.png: $(CORE)/6_final.odb flow/picture.tcl flow/spare_marks.tcl
	PICTURE_DEF=$(CORE)/6_final.def PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.15 \
	  $(VIEW_RUN) flow/picture.tcl > $(CORE)/logs/6_final_picture.log

bfd_core: core-views core-insertion core-timing core-check core-equiv core-gds core-gate

# ============================================================================
# bfd_top: synthesis with the partition as a black box
# ============================================================================

TOP = $(BUILD)/bfd_top

top-synth: $(TOP)/1_synth.v

# The partition stays a black box, timed by its slow-corner view.
TOP_SYNTH_LIBS = $(LIBS_SS) $(CORE)/views/bfd_core_SS.lib

$(TOP)/keys/synth.key: $(CORE)/views/bfd_core_SS.lib FORCE
	@STAMP_SETTINGS="$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(TOP_SYNTH_LIBS)" \
	  $(STAMP) $@ $(TOP_RTL) $< constraints/bfd_top.sdc constraints/bfd_top.func.sdc tools/synth.tcl

$(TOP)/1_synth.v: $(TOP)/keys/synth.key
	@mkdir -p $(TOP)/logs $(TOP)/synth_stages
	SYNTH_TOP=bfd_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="bfd_core" \
	  SYNTH_SDC=constraints/bfd_top.func.sdc SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_STAGES=$(TOP)/synth_stages SYNTH_NETLIST=$@ \
	  $(SYNTH_RUN) > $(TOP)/logs/1_synth.log 2>&1 || { tail -30 $(TOP)/logs/1_synth.log; exit 1; }
	@grep -E "FLOW-040|Chip area|cells" $(TOP)/logs/1_synth.log | tail -5

# ============================================================================
# bfd_top: equivalence of the synthesized netlist with the RTL
# ============================================================================

top-equiv: $(TOP)/equiv/synth.pass

$(TOP)/keys/equiv_synth.key: $(TOP)/1_synth.v FORCE
	@$(STAMP) $@ $< tools/equiv.sh $(TOP_RTL)

# Two clocks turn the checker's pulse guard off, so crossings and glitches
# rest on the crossing check of sign-off.
$(TOP)/equiv/synth.pass: $(TOP)/keys/equiv_synth.key
	EQUIV_FILES="$(TOP_RTL)" EQUIV_CLOCKS="core_clk hclk" EQUIV_BLACKBOXES=bfd_core \
	  $(EQUIV_RUN) bfd_top $(TOP)/1_synth.v synth
	@touch $@

bfd_top: top-synth top-equiv

# Top-level layout stages
include flow/top/top.mk

# ============================================================================
# Hand-off views of both levels
# ============================================================================

# GDS, abstract, Liberty of each corner, netlist, parasitics of each corner
# and flattened constraints of each mode, for chip integration
include flow/handoff.mk

# ============================================================================
# Correlation of the final timing with sign-off
# ============================================================================

# Worst setup and hold in func at SS and FF of each level, on the layout
# tool's extraction, on the final SPEF in the layout tool's timer and in
# sign-off's timer (from the DEF), against the last sign-off run of the same
# DEF. The table fails where sign-off judged another DEF.
CORRELATION          = $(BUILD)/correlation
CORRELATION_SIGNOFF ?= $(BUILD)/signoff
CORRELATION_CORNERS  = SS FF
CORRELATION_RUNS     = flow final signoff_timer
CORRELATION_TIMER    = env -u PNR_HOOKS openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: correlation
correlation: $(CORRELATION)/correlation.txt

$(CORE)/6_final_flow.spef: $(CORE)/6_final.odb
	@test -f $@

$(TOP)/6_final_flow.spef: $(TOP)/6_final.odb
	@test -f $@

CORRELATION_CORE_ENV = $(LAYOUT_ENV) STAGE=6_final MODE=func
CORRELATION_TOP_ENV  = $(TOP_ENV) STAGE=6_final MODE=func

$(CORRELATION)/bfd_core/flow_%.tsv: $(CORE)/6_final_flow.spef flow/correlation.tcl
	@mkdir -p $(@D)
	$(CORRELATION_CORE_ENV) CORNER=$* CORRELATION_SPEF=$< CORRELATION_OUTPUT=$@ \
	  $(PNR_RUN) -log $(@:.tsv=.log) flow/correlation.tcl > /dev/null

$(CORRELATION)/bfd_core/final_%.tsv: $(CORE)/6_final.spef flow/correlation.tcl
	@mkdir -p $(@D)
	$(CORRELATION_CORE_ENV) CORNER=$* CORRELATION_SPEF=$< CORRELATION_OUTPUT=$@ \
	  $(PNR_RUN) -log $(@:.tsv=.log) flow/correlation.tcl > /dev/null

$(CORRELATION)/bfd_core/signoff_timer_%.tsv: $(CORE)/6_final.spef flow/correlation.tcl
	@mkdir -p $(@D)
	$(CORRELATION_CORE_ENV) CORNER=$* CORRELATION_DEF=1 CORRELATION_SPEF=$< CORRELATION_OUTPUT=$@ \
	  $(CORRELATION_TIMER) flow/correlation.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

$(CORRELATION)/bfd_top/flow_%.tsv: $(TOP)/6_final_flow.spef $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib flow/correlation.tcl
	@mkdir -p $(@D)
	$(CORRELATION_TOP_ENV) CORNER=$* CORRELATION_SPEF=$< CORRELATION_OUTPUT=$@ \
	  $(PNR_RUN) -log $(@:.tsv=.log) flow/correlation.tcl > /dev/null

$(CORRELATION)/bfd_top/final_%.tsv: $(TOP)/6_final.spef $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib flow/correlation.tcl
	@mkdir -p $(@D)
	$(CORRELATION_TOP_ENV) CORNER=$* CORRELATION_SPEF=$< CORRELATION_OUTPUT=$@ \
	  $(PNR_RUN) -log $(@:.tsv=.log) flow/correlation.tcl > /dev/null

$(CORRELATION)/bfd_top/signoff_timer_%.tsv: $(TOP)/6_final.spef $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib flow/correlation.tcl
	@mkdir -p $(@D)
	$(CORRELATION_TOP_ENV) CORNER=$* CORRELATION_DEF=1 CORRELATION_SPEF=$< CORRELATION_OUTPUT=$@ \
	  $(CORRELATION_TIMER) flow/correlation.tcl > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

$(CORRELATION)/correlation.txt: flow/correlation.py \
    $(foreach level,bfd_core bfd_top,$(foreach run,$(CORRELATION_RUNS),$(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION)/$(level)/$(run)_$(corner).tsv)))
	python3 flow/correlation.py --results $(CORRELATION) --signoff $(CORRELATION_SIGNOFF) --build $(BUILD) \
	  --corners $(CORRELATION_CORNERS) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# ============================================================================
# Sign-off: both levels from a clean checkout, the command and own checks
# ============================================================================

# Each level is signed off whole, the partition first because the top's
# levels check reads its report. The project's own checks run beside the
# partition's sign-off. The target fails on the first check or run that
# fails. A release passes SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS   = 8

.PHONY: signoff signoff-bfd_core signoff-bfd_top
signoff: bfd_core bfd_top top-layout handoff
	$(MAKE) -j 2 --output-sync=target signoff-bfd_core checks
	$(MAKE) signoff-bfd_top

signoff-bfd_core signoff-bfd_top:
	signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(@:signoff-%=%)

# ============================================================================
# Spare trial: one cluster a level through sign-off's logic checks
# ============================================================================

# Both levels are built with the first cluster of each plan, in a folder of
# their own, the partition to its views and the top to placement. Sign-off's
# structure, equivalence and netlist simulation checks then judge the
# placed DEFs, so a spare cell type that a check can't take shows before
# the layouts take every cluster.
TRIAL        = $(BUILD)/trial
TRIAL_CHECKS = structure,equiv,gatesim

.PHONY: spare-trial
spare-trial:
	$(MAKE) BUILD=$(TRIAL)/build SPARE_CLUSTERS=1 core-views core-insertion top-place
	@mkdir -p $(TRIAL)
	for level in bfd_core bfd_top; do \
	  sed -e 's|"build/|"$(TRIAL)/build/|' -e '/^def /s|6_final|3_place|' signoff/$$level.toml \
	    > $(TRIAL)/$$level.toml || exit 1; \
	  signoff run $(TRIAL)/$$level.toml --only $(TRIAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(TRIAL)/signoff/$$level \
	    || exit 1; \
	done

# ============================================================================
# Landing checks
# ============================================================================

.PHONY: ci
ci:
	tests/run_ci.sh

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(CORE) $(TOP)

# Settings for running a stage script by hand: eval "$$(make -s env)"
env:
	@echo 'export LIBS_SS="$(LIBS_SS)" LIBS_TT="$(LIBS_TT)" LIBS_FF="$(LIBS_FF)"'
	@echo 'export TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"'
	@echo 'export PLATFORM_DIR="$(PLATFORM_DIR)" THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS)'

FORCE:

# Project checks outside the sign-off command
include tests/tests.mk
