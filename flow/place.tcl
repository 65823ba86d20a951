# ============================================================================
# place.tcl : timing-driven placement with scan chains stitched by location
# ============================================================================

source flow/common.tcl
source flow/settings/$level.floorplan.tcl
source flow/settings/$level.place.tcl

read_physical_views
read_timing_views SS
read_db $build_dir/2_floorplan.odb
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# First global placement
# ============================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ============================================================================
# Scan chains by location
# ============================================================================

source flow/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# ============================================================================
# Electrical and setup repair
# ============================================================================

# The scan enable is held by case analysis in the functional constraints, and
# a held net keeps all its loads, so it is released for this repair to get
# its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# A light setup repair before legalization, with margin for the wires that
# global routing will add; the clock tree stage repairs again.
repair_timing -setup -setup_margin $place_setup_margin

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement -max_displacement $detail_max_displacement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 3_place
