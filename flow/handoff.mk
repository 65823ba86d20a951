# ============================================================================
# handoff.mk : hand-off views of the partition and the top level
# ============================================================================
#
# Included by the root Makefile after top.mk, whose targets and settings it
# uses. Each level gets a folder of its own under HANDOFF.

HANDOFF      = $(BUILD)/handoff
HANDOFF_CORE = $(HANDOFF)/bfd_core
HANDOFF_TOP  = $(HANDOFF)/bfd_top

.PHONY: handoff handoff-core handoff-top

handoff: handoff-core handoff-top

# ============================================================================
# Constraints of each mode, flattened on the routed design
# ============================================================================

# The register that the port budgets count from is chosen by the timer that
# sign-off reads the constraints with. The layout tool's choice in shift was
# a register behind a clock gate, which that timer leaves without a rising
# clock edge while test_mode holds the gate open, so every port delay
# referred to it was dropped. The layout hooks are written for the layout
# tool, so the timer's sessions run without them.
HANDOFF_TIMER    = env -u PNR_HOOKS openroad -no_init -no_splash -exit
HANDOFF_CORE_ENV = LEVEL=bfd_core BUILD_DIR=$(CORE)
HANDOFF_TOP_ENV  = LEVEL=bfd_top BUILD_DIR=$(TOP) PARTITION_LEF=$(CORE)/views/bfd_core.lef \
                   $(foreach corner,$(CORNERS),PARTITION_LIB_$(corner)=$(CORE)/views/bfd_core_$(corner).lib)

$(HANDOFF)/keys/bfd_core_sdc.key: $(CORE)/6_final.odb $(CORE)/6_final.spef FORCE
	@$(STAMP) $@ $(CORE)/6_final.def $(CORE)/6_final.spef flow/common.tcl flow/handoff_sdc.tcl \
	  constraints/bfd_core.sdc $(foreach mode,$(MODES),constraints/bfd_core.$(mode).sdc)

$(HANDOFF_CORE)/bfd_core.%.sdc: $(HANDOFF)/keys/bfd_core_sdc.key
	@mkdir -p $(HANDOFF_CORE) $(HANDOFF)/logs
	$(HANDOFF_CORE_ENV) MODE=$* HANDOFF_SDC=$@ \
	  $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF)/logs/bfd_core_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/bfd_core_$*_sdc.log; exit 1; }

$(HANDOFF)/keys/bfd_top_sdc.key: $(TOP)/6_final.odb $(TOP)/6_final.spef FORCE
	@$(STAMP) $@ $(TOP)/6_final.def $(TOP)/6_final.spef $(CORE)/views/bfd_core.lef \
	  $(foreach corner,$(CORNERS),$(CORE)/views/bfd_core_$(corner).lib) flow/common.tcl flow/handoff_sdc.tcl \
	  constraints/bfd_top.sdc $(foreach mode,$(MODES),constraints/bfd_top.$(mode).sdc)

$(HANDOFF_TOP)/bfd_top.%.sdc: $(HANDOFF)/keys/bfd_top_sdc.key
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF)/logs
	$(HANDOFF_TOP_ENV) MODE=$* HANDOFF_SDC=$@ \
	  $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF)/logs/bfd_top_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/bfd_top_$*_sdc.log; exit 1; }

# ============================================================================
# Views with their headers, and the manifest of each level
# ============================================================================

handoff-core: core-views core-gds $(CORE)/6_final.spef $(foreach mode,$(MODES),$(HANDOFF_CORE)/bfd_core.$(mode).sdc)
	python3 flow/handoff.py --level bfd_core --build $(CORE) --out $(HANDOFF_CORE) \
	  --stage core --final-script flow/final.tcl
	@cat $(HANDOFF_CORE)/bfd_core.manifest

handoff-top: top-views top-gds $(TOP)/6_final.spef $(foreach mode,$(MODES),$(HANDOFF_TOP)/bfd_top.$(mode).sdc)
	python3 flow/handoff.py --level bfd_top --build $(TOP) --out $(HANDOFF_TOP) \
	  --stage top --final-script flow/top/final.tcl --block-gds $(CORE)/6_final.gds
	@cat $(HANDOFF_TOP)/bfd_top.manifest
