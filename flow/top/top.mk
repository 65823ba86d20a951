# ============================================================================
# top.mk : top-level layout stages through global route
# ============================================================================
#
# Included by the root Makefile, whose variables and tool command lines it
# uses. Every stage keeps a key of its inputs, as the partition stages do.

.PHONY: top-floorplan top-place top-route top-drop top-pictures top-check top-layout

TOP_FLOW        = flow/common.tcl flow/top/settings.tcl
TOP_VIEWS       = $(CORE)/views/bfd_core.lef $(CORE)/views/bfd_core_SS.lib
TOP_CONSTRAINTS = constraints/bfd_top.sdc constraints/bfd_top.func.sdc

TOP_ENV = LEVEL=bfd_top BUILD_DIR=$(TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" PNR_HOOKS=$(PNR_HOOKS) \
          PARTITION_LEF=$(CORE)/views/bfd_core.lef PARTITION_LIB_SS=$(CORE)/views/bfd_core_SS.lib \
          PARTITION_LIB_TT=$(CORE)/views/bfd_core_TT.lib

# ============================================================================
# Floorplan, pins, regions, taps, grid and scan flops
# ============================================================================

top-floorplan: $(TOP)/2_floorplan.odb

TOP_FLOORPLAN_SCRIPTS = $(TOP_FLOW) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/regions.tcl \
                        flow/top/pdn.tcl flow/scan_swap.tcl

$(TOP)/keys/floorplan.key: $(TOP)/1_synth.v FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $< $(TOP_VIEWS) $(TOP_FLOORPLAN_SCRIPTS) $(TOP_CONSTRAINTS) $(PNR_HOOKS)

$(TOP)/2_floorplan.odb: $(TOP)/keys/floorplan.key
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/2_floorplan.log flow/top/floorplan.tcl > /dev/null

# ============================================================================
# Global placement, scan chains, repair and detailed placement
# ============================================================================

top-place: $(TOP)/3_place.odb

TOP_PLACE_SCRIPTS = $(TOP_FLOW) flow/top/place.tcl flow/top/scan_stitch.tcl

$(TOP)/keys/place.key: $(TOP)/2_floorplan.odb FORCE
	@STAMP_SETTINGS="$(LAYOUT_DONT_USE)" \
	  $(STAMP) $@ $< $(TOP_VIEWS) $(TOP_PLACE_SCRIPTS) $(TOP_CONSTRAINTS) $(PNR_HOOKS)

$(TOP)/3_place.odb: $(TOP)/keys/place.key
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/3_place.log flow/top/place.tcl > /dev/null

# ============================================================================
# Global route and the spine's congestion
# ============================================================================

top-route: $(TOP)/reports/4_groute_spine.txt

$(TOP)/keys/route.key: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS) $(TOP_FLOW) flow/top/route.tcl flow/top/congestion.py \
	  $(TOP_CONSTRAINTS) $(PNR_HOOKS)

$(TOP)/4_groute.odb: $(TOP)/keys/route.key
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/4_groute.log flow/top/route.tcl > /dev/null

$(TOP)/reports/4_groute_spine.txt: $(TOP)/4_groute.odb
	python3 flow/top/congestion.py --def $(TOP)/3_place.def --segments $(TOP)/reports/4_groute_segments.txt \
	  --log $(TOP)/logs/4_groute.log --partition-lef $(CORE)/views/bfd_core.lef \
	  --picture $(TOP)/reports/4_groute_spine.png > $@
	@cat $@

# ============================================================================
# Early static drop of the top grid
# ============================================================================

top-drop: $(TOP)/reports/drop_early.txt

$(TOP)/keys/drop.key: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $< $(CORE)/views/bfd_core_TT.lib $(TOP_FLOW) flow/top/drop_early.tcl

$(TOP)/reports/drop_early.txt: $(TOP)/keys/drop.key
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/logs/drop_early.log flow/top/drop_early.tcl > /dev/null
	@cat $@

# ============================================================================
# Pictures, drawn from the DEF of each stage
# ============================================================================

top-pictures: $(TOP)/reports/3_place.png

$(TOP)/reports/3_place.png: $(TOP)/3_place.odb flow/top/picture.tcl
	PARTITION_LEF=$(CORE)/views/bfd_core.lef PICTURE_DEF=$(TOP)/3_place.def PICTURE_FILE=$(abspath $@) \
	  PICTURE_RESOLUTION=0.25 $(VIEW_RUN) flow/top/picture.tcl > $(TOP)/logs/3_place_picture.log

# ============================================================================
# Floorplan and scan targets
# ============================================================================

top-check: $(TOP)/3_place.odb $(CORE)/3_place.odb
	python3 tests/check_floorplan.py --top-def $(TOP)/3_place.def --partition-def $(CORE)/3_place.def \
	  --partition-lef $(CORE)/views/bfd_core.lef

top-layout: top-route top-drop top-check
