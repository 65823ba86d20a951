# ============================================================================
# top.mk : top-level layout stages through global route
# ============================================================================
#
# Included by the root Makefile, whose variables and tool command lines it
# uses. Every stage keeps a key of its inputs, as the partition stages do.

.PHONY: top-floorplan top-place top-cts top-groute top-droute top-eco top-final top-gds top-timing top-gate
.PHONY: top-drop top-pictures top-check top-layout top-equiv-final top-views top-power-sources top-power-check
.PHONY: top-port-clock top-reset-arrival

TOP_FLOW        = flow/common.tcl flow/top/settings.tcl
TOP_VIEWS       = $(CORE)/views/bfd_core.lef $(CORE)/views/bfd_core_SS.lib
TOP_CONSTRAINTS = constraints/bfd_top.sdc constraints/bfd_top.func.sdc

TOP_ENV = LEVEL=bfd_top BUILD_DIR=$(TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS) \
          PARTITION_LEF=$(CORE)/views/bfd_core.lef PARTITION_LIB_SS=$(CORE)/views/bfd_core_SS.lib \
          PARTITION_LIB_TT=$(CORE)/views/bfd_core_TT.lib \
          PARTITION_LIB_FF=$(CORE)/views/bfd_core_FF.lib \
          PARTITION_INSERTION_SS=$(CORE)/views/bfd_core_SS_insertion.tcl \
          PARTITION_INSERTION_FF=$(CORE)/views/bfd_core_FF_insertion.tcl

# ============================================================================
# Floorplan, pins, regions, taps, grid and scan flops
# ============================================================================

top-floorplan: $(TOP)/2_floorplan.odb

TOP_FLOORPLAN_SCRIPTS = $(TOP_FLOW) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/regions.tcl \
                        flow/top/pdn.tcl flow/scan_swap.tcl flow/layout_files.py flow/top/partitions.py \
                        flow/top/pins.py flow/top/regions.py flow/spares.tcl flow/spares/bfd_top.tsv

$(TOP)/keys/floorplan.key: $(TOP)/1_synth.v FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE) $(SPARE_CLUSTERS)" \
	  $(STAMP) $@ $< $(TOP_VIEWS) $(TOP_FLOORPLAN_SCRIPTS) $(TOP_CONSTRAINTS) $(PNR_HOOKS)

$(TOP)/2_floorplan.odb: $(TOP)/keys/floorplan.key
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/2_floorplan.log flow/top/floorplan.tcl > /dev/null

# ============================================================================
# Global placement, scan chains, repair and detailed placement
# ============================================================================

top-place: $(TOP)/3_place.odb

TOP_PLACE_SCRIPTS = $(TOP_FLOW) flow/top/place.tcl flow/top/join.tcl flow/top/scan_stitch.tcl \
                    flow/layout_files.py flow/top/join.py

$(TOP)/keys/place.key: $(TOP)/2_floorplan.odb FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $< $(TOP_VIEWS) $(TOP_PLACE_SCRIPTS) $(TOP_CONSTRAINTS) $(PNR_HOOKS)

$(TOP)/3_place.odb: $(TOP)/keys/place.key
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/3_place.log flow/top/place.tcl > /dev/null

# ============================================================================
# Clock trees and repair at both corners
# ============================================================================

top-cts: $(TOP)/4_cts.odb

TOP_STAGE_FLOW = $(TOP_FLOW) flow/top/libraries.tcl flow/hold_repair.tcl $(TOP_CONSTRAINTS) $(PNR_HOOKS)
TOP_INSERTION  = $(CORE)/views/bfd_core_SS_insertion.tcl $(CORE)/views/bfd_core_FF_insertion.tcl

$(TOP)/keys/cts.key: $(TOP)/3_place.odb $(TOP_INSERTION) FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $< $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib $(TOP_INSERTION) flow/top/cts.tcl \
	  flow/top/clock_tune.tcl flow/top/partition_clock.tcl flow/top/port_clock.tcl $(TOP_STAGE_FLOW)

$(TOP)/4_cts.odb: $(TOP)/keys/cts.key
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/4_cts.log flow/top/cts.tcl > /dev/null
	@cat $(TOP)/reports/4_cts_summary.rpt

# ============================================================================
# Global route, repair on its estimates, and the spine's congestion
# ============================================================================

top-groute: $(TOP)/reports/5_1_groute_spine.txt

$(TOP)/keys/groute.key: $(TOP)/4_cts.odb FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $< $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib flow/top/groute.tcl $(TOP_STAGE_FLOW)

# Detailed routing starts only from a global route without overflow and
# with setup nearly met, so the stage fails otherwise.
$(TOP)/5_1_groute.odb: $(TOP)/keys/groute.key
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/5_1_groute.log flow/top/groute.tcl > /dev/null
	@cat $(TOP)/reports/5_1_groute_summary.rpt
	python3 flow/route_gate.py groute bfd_top $(TOP)

$(TOP)/reports/5_1_groute_spine.txt: $(TOP)/5_1_groute.odb flow/top/congestion.py
	python3 flow/top/congestion.py --def $(TOP)/5_1_groute.def --segments $(TOP)/reports/5_1_groute_segments.txt \
	  --log $(TOP)/logs/5_1_groute.log --partition-lef $(CORE)/views/bfd_core.lef \
	  --picture $(TOP)/reports/5_1_groute_spine.png > $@
	@cat $@

# ============================================================================
# Detailed route
# ============================================================================

top-droute: $(TOP)/5_2_route.odb

$(TOP)/keys/droute.key: $(TOP)/5_1_groute.odb FORCE
	@$(STAMP) $@ $< $(TOP)/5_1_groute.guide $(TOP_VIEWS) flow/top/droute.tcl $(TOP_STAGE_FLOW)

$(TOP)/5_2_route.odb: $(TOP)/keys/droute.key
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/5_2_route.log flow/top/droute.tcl > /dev/null
	@grep -E "^Route:" $(TOP)/logs/5_2_route.log

# ============================================================================
# ECO: last setup and hold repair on the extracted routes
# ============================================================================

top-eco: $(TOP)/5_5_eco.odb

# The port clock step of the ECO measures on the reference extraction of
# the routed DEF (flow/reference_spef.tcl). Its repairs time on the layout
# tool's own extraction, because the nets that they insert are in no
# separate extraction.
$(TOP)/keys/reference.key: $(TOP)/5_2_route.odb FORCE
	@$(STAMP) $@ $(TOP)/5_2_route.def $(CORE)/views/bfd_core.lef flow/reference_spef.tcl $(TOP_FLOW)

$(TOP)/5_2_route_reference.spef: $(TOP)/keys/reference.key
	$(TOP_ENV) PNR_HOOKS= STAGE=5_2_route REFERENCE_SPEF=$@ $(RCX_RUN) flow/reference_spef.tcl \
	  > $(TOP)/logs/5_2_route_reference.log 2>&1 || { tail -5 $(TOP)/logs/5_2_route_reference.log; exit 1; }
	@grep -E "^Reference extraction:" $(TOP)/logs/5_2_route_reference.log

$(TOP)/keys/eco.key: $(TOP)/5_2_route.odb $(TOP)/5_2_route_reference.spef $(TOP_INSERTION) FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $< $(TOP)/5_2_route_reference.spef $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib $(TOP_INSERTION) \
	  flow/top/eco.tcl flow/top/clock_tune.tcl flow/top/partition_clock.tcl flow/top/port_clock.tcl $(TOP_STAGE_FLOW)

$(TOP)/5_3_eco.odb: $(TOP)/keys/eco.key
	$(TOP_ENV) ECO_PASS=both $(PNR_RUN) -log $(TOP)/logs/5_3_eco.log flow/top/eco.tcl > /dev/null
	@cat $(TOP)/reports/5_3_eco_before_summary.rpt $(TOP)/reports/5_3_eco_summary.rpt
	@grep -E "^(ECO|Route):" $(TOP)/logs/5_3_eco.log

$(TOP)/5_4_eco.odb: $(TOP)/5_3_eco.odb
	$(TOP_ENV) ECO_PASS=setup $(PNR_RUN) -log $(TOP)/logs/5_4_eco.log flow/top/eco.tcl > /dev/null
	@cat $(TOP)/reports/5_4_eco_before_summary.rpt $(TOP)/reports/5_4_eco_summary.rpt
	@grep -E "^(ECO|Route):" $(TOP)/logs/5_4_eco.log

# The hold pass times its input on the same kind of extraction.
$(TOP)/keys/reference_eco.key: $(TOP)/5_4_eco.odb FORCE
	@$(STAMP) $@ $(TOP)/5_4_eco.def $(CORE)/views/bfd_core.lef flow/reference_spef.tcl $(TOP_FLOW)

$(TOP)/5_4_eco_reference.spef: $(TOP)/keys/reference_eco.key
	$(TOP_ENV) PNR_HOOKS= STAGE=5_4_eco REFERENCE_SPEF=$@ $(RCX_RUN) flow/reference_spef.tcl \
	  > $(TOP)/logs/5_4_eco_reference.log 2>&1 || { tail -5 $(TOP)/logs/5_4_eco_reference.log; exit 1; }
	@grep -E "^Reference extraction:" $(TOP)/logs/5_4_eco_reference.log

$(TOP)/5_5_eco.odb: $(TOP)/5_4_eco.odb $(TOP)/5_4_eco_reference.spef
	$(TOP_ENV) ECO_PASS=hold $(PNR_RUN) -log $(TOP)/logs/5_5_eco.log flow/top/eco.tcl > /dev/null
	@cat $(TOP)/reports/5_5_eco_before_summary.rpt $(TOP)/reports/5_5_eco_reference_summary.rpt \
	  $(TOP)/reports/5_5_eco_summary.rpt
	@grep -E "^(ECO|Route):" $(TOP)/logs/5_5_eco.log

# ============================================================================
# Fillers, final netlist, DEF and parasitics, layout checks
# ============================================================================

top-final: $(TOP)/6_final.odb

$(TOP)/keys/final.key: $(TOP)/5_5_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS) flow/top/final.tcl $(TOP_STAGE_FLOW)

$(TOP)/6_final.odb: $(TOP)/keys/final.key
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/6_final.log flow/top/final.tcl > /dev/null
	@cat $(TOP)/reports/6_final_layout.rpt $(TOP)/reports/6_final_flow_summary.rpt

# The level's final SPEF, extracted from the DEF as sign-off extracts. The
# final reports, views, port report, flat timing and hand-off read it.
$(TOP)/keys/reference_final.key: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.def $(CORE)/views/bfd_core.lef flow/reference_spef.tcl $(TOP_FLOW)

$(TOP)/6_final.spef: $(TOP)/keys/reference_final.key
	$(TOP_ENV) PNR_HOOKS= STAGE=6_final REFERENCE_SPEF=$@ $(RCX_RUN) flow/reference_spef.tcl \
	  > $(TOP)/logs/6_final_reference.log 2>&1 || { tail -5 $(TOP)/logs/6_final_reference.log; exit 1; }
	@grep -E "^Reference extraction:" $(TOP)/logs/6_final_reference.log

# ============================================================================
# GDS: the routed DEF with the kit's cells and the partition's layout
# ============================================================================

top-gds: $(TOP)/6_final.gds

$(TOP)/keys/gds.key: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.def $(CORE)/6_final.gds $(CORE)/views/bfd_core.lef flow/gds.py

$(TOP)/6_final.gds: $(TOP)/keys/gds.key
	PARTITION_LEF=$(CORE)/views/bfd_core.lef klayout -zz -r flow/gds.py -rd def=$(TOP)/6_final.def -rd gds=$@ \
	  -rd top=bfd_top -rd blocks=$(CORE)/6_final.gds \
	  > $(TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(TOP)/logs/6_final_gds.log

# ============================================================================
# Timing of the routed top, every mode at the slow and fast corners
# ============================================================================

top-timing: $(foreach mode,$(MODES),$(TOP)/reports/6_final_$(mode).rpt $(TOP)/reports/6_final_$(mode)_FF.rpt)

$(TOP)/keys/timing_6_final.key: $(TOP)/6_final.odb $(TOP)/6_final.spef FORCE
	@$(STAMP) $@ $< $(TOP)/6_final.spef $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib flow/common.tcl flow/report.tcl \
	  constraints/bfd_top.sdc $(foreach mode,$(MODES),constraints/bfd_top.$(mode).sdc)

$(TOP)/reports/6_final_%_FF.rpt: $(TOP)/keys/timing_6_final.key
	$(TOP_ENV) STAGE=6_final MODE=$* CORNER=FF \
	  $(PNR_RUN) -log $(TOP)/logs/6_final_$*_FF_timing.log flow/report.tcl > /dev/null

$(TOP)/reports/6_final_%.rpt: $(TOP)/keys/timing_6_final.key
	$(TOP_ENV) STAGE=6_final MODE=$* CORNER=SS \
	  $(PNR_RUN) -log $(TOP)/logs/6_final_$*_timing.log flow/report.tcl > /dev/null

# Failing endpoints and clock arrivals of the routed top
top-gap: $(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS),$(TOP)/gap/$(mode)_$(corner).tsv))

$(TOP)/gap/%.tsv: $(TOP)/keys/timing_6_final.key flow/timing_gap.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) STAGE=6_final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) GAP_OUTPUT=$@ \
	  $(PNR_RUN) -log $(TOP)/logs/gap_$*.log flow/timing_gap.tcl > /dev/null

# Port registers' clock arrival on the final SPEF
top-port-clock: $(TOP)/reports/6_final_port_clock.rpt

$(TOP)/keys/port_clock.key: $(TOP)/6_final.spef FORCE
	@$(STAMP) $@ $< $(TOP)/6_final.odb $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib flow/top/port_report.tcl \
	  flow/top/clock_tune.tcl $(TOP_STAGE_FLOW)

$(TOP)/reports/6_final_port_clock.rpt: $(TOP)/keys/port_clock.key
	$(TOP_ENV) STAGE=6_final $(PNR_RUN) -log $(TOP)/logs/6_final_port_clock.log flow/top/port_report.tcl > /dev/null
	@tail -n 1 $@

# Spread of the core reset's clear against the agent's acknowledge delay of
# two core_clk cycles
RESET_ARRIVAL_LIMIT = 1334

top-reset-arrival: $(TOP)/reports/6_final_reset_arrival_SS.rpt $(TOP)/reports/6_final_reset_arrival_FF.rpt

$(TOP)/keys/reset_arrival.key: $(TOP)/6_final.odb $(TOP)/6_final.spef FORCE
	@$(STAMP) $@ $< $(TOP)/6_final.spef $(TOP_VIEWS) flow/common.tcl flow/reset_arrival.tcl \
	  constraints/bfd_top.sdc constraints/bfd_top.func.sdc

$(TOP)/reports/6_final_reset_arrival_%.rpt: $(TOP)/keys/reset_arrival.key
	$(TOP_ENV) CORNER=$* REPORT=$@.tmp SPREAD_LIMIT=$(RESET_ARRIVAL_LIMIT) \
	  $(PNR_RUN) -log $(TOP)/logs/6_final_reset_arrival_$*.log flow/reset_arrival.tcl > /dev/null \
	  || { tail -3 $(TOP)/logs/6_final_reset_arrival_$*.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $@

top-gate: top-timing $(TOP)/6_final.odb
	python3 flow/route_gate.py final bfd_top $(TOP)

# ============================================================================
# Early static drop of the top grid
# ============================================================================

top-drop: $(TOP)/reports/drop_early.txt

# Feed points of the bump pads on this grid, as sign-off reads them
$(TOP)/reports/power_sources.toml: $(TOP)/2_floorplan.odb flow/top/power_sources.py flow/top/settings.tcl
	python3 flow/top/power_sources.py --def $(TOP)/2_floorplan.def --out $@

$(TOP)/keys/drop.key: $(TOP)/3_place.odb $(TOP)/reports/power_sources.toml FORCE
	@$(STAMP) $@ $< $(TOP)/reports/power_sources.toml $(CORE)/views/bfd_core_TT.lib $(TOP_FLOW) \
	  flow/top/drop_early.tcl

$(TOP)/reports/drop_early.txt: $(TOP)/keys/drop.key $(TOP)/reports/power_sources.toml
	$(TOP_ENV) PNR_HOOKS= POWER_SOURCES=$(TOP)/reports/power_sources.toml $(DROP_RUN) \
	  flow/top/drop_early.tcl > $(TOP)/logs/drop_early.log
	@cat $@

# The committed feed points must be those of the present grid.
top-power-check: $(TOP)/reports/power_sources.toml
	diff -q $< signoff/bfd_top.power.toml

# ============================================================================
# Pictures, drawn from the DEF of each stage
# ============================================================================

top-pictures: $(TOP)/reports/3_place.png runs/bfd_top_layout.png

# The routed top as committed under runs/
runs/bfd_top_layout.png: $(TOP)/6_final.odb flow/top/picture.tcl flow/spare_marks.tcl
	PARTITION_LEF=$(CORE)/views/bfd_core.lef PICTURE_DEF=$(TOP)/6_final.def PICTURE_FILE=$(abspath $@) \
	  PICTURE_RESOLUTION=0.25 $(VIEW_RUN) flow/top/picture.tcl > $(TOP)/logs/6_final_picture.log

$(TOP)/reports/3_place.png: $(TOP)/3_place.odb flow/top/picture.tcl flow/spare_marks.tcl
	PARTITION_LEF=$(CORE)/views/bfd_core.lef PICTURE_DEF=$(TOP)/3_place.def PICTURE_FILE=$(abspath $@) \
	  PICTURE_RESOLUTION=0.25 $(VIEW_RUN) flow/top/picture.tcl > $(TOP)/logs/3_place_picture.log

# ============================================================================
# Floorplan and scan targets
# ============================================================================

top-check: $(TOP)/3_place.odb $(CORE)/3_place.odb
	python3 tests/check_floorplan.py --top-def $(TOP)/3_place.def --partition-def $(CORE)/3_place.def \
	  --partition-lef $(CORE)/views/bfd_core.lef

top-layout: top-groute top-gds top-gate top-equiv-final top-drop top-power-check top-check top-port-clock \
            top-reset-arrival

# ============================================================================
# Equivalence of the routed top with the RTL
# ============================================================================

top-equiv-final: $(TOP)/equiv/final.pass

$(TOP)/keys/equiv_final.key: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.v tools/equiv.sh $(TOP_RTL)

$(TOP)/equiv/final.pass: $(TOP)/keys/equiv_final.key
	@mkdir -p $(TOP)/equiv
	EQUIV_FILES="$(TOP_RTL)" EQUIV_CLOCKS="core_clk hclk" EQUIV_BLACKBOXES=bfd_core \
	  $(EQUIV_RUN) bfd_top $(TOP)/6_final.v final scan
	@touch $@

# ============================================================================
# Abstract and timing views of the routed top, one session a corner
# ============================================================================

top-views: $(TOP)/views/bfd_top.lef $(foreach corner,$(CORNERS),$(TOP)/views/bfd_top_$(corner).lib)

$(TOP)/keys/views.key: $(TOP)/6_final.odb $(TOP)/6_final.spef FORCE
	@$(STAMP) $@ $< $(TOP)/6_final.spef $(TOP_VIEWS) $(CORE)/views/bfd_core_FF.lib \
	  flow/common.tcl flow/views.tcl $(TOP_CONSTRAINTS)

$(TOP)/views/bfd_top_%.lib: $(TOP)/keys/views.key
	@mkdir -p $(TOP)/views
	$(TOP_ENV) STAGE=6_final CORNER=$* $(PNR_RUN) -log $(TOP)/logs/views_$*.log flow/views.tcl > /dev/null

$(TOP)/views/bfd_top.lef: $(TOP)/views/bfd_top_SS.lib
	@test -f $@

# ============================================================================
# Bump feed points for sign-off, from the grid
# ============================================================================

top-power-sources: $(TOP)/reports/power_sources.toml
	cp $< signoff/bfd_top.power.toml
