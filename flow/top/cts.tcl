# ============================================================================
# cts.tcl : top clock trees, balanced to the partitions' clock pins
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl

read_top_physical
read_top_corners {SS FF}
read_db $build_dir/3_place.odb
set sdc_scan_free 1
read_mode_constraints func
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/top/join.tcl

# ============================================================================
# Clock trees
# ============================================================================

# Each partition's model gives its clock pin's insertion delay, so the tree
# reaches the partition pins that much ahead of the top's registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[clock_tree_options]
join_regions
detailed_placement -max_displacement $detail_max_displacement

# ============================================================================
# Constraints again, against the built trees
# ============================================================================

set ::clock_tree_built 1
read_mode_constraints func
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ============================================================================
# Repair at both corners
# ============================================================================

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
join_regions
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage_summary 4_cts
save_stage 4_cts
