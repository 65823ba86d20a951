# ============================================================================
# cts.tcl : top clock trees, balanced to the partitions' clock pins
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl
source flow/hold_repair.tcl

read_top_physical
read_tree_corners $clock_tune_corners $partition_tree_lead
read_db $build_dir/3_place.odb
set port_margin $repair_port_margin
read_mode_constraints func
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Regions off
# ============================================================================

# The regions steered global placement, and every cell now stands in its
# own. Kept, they would leave the tree's buffers only the strips and gaps,
# where the tree builder found no room, so they are removed and the tree and
# repair buffers stand among the logic that they serve.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ============================================================================
# Clock trees
# ============================================================================

# The partitions' views for the tree builder give its clock pin's mean
# register insertion and the lead, so the tree reaches the partition pins
# that much ahead of the top's registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[clock_tree_options]
detailed_placement -max_displacement $detail_max_displacement

# ============================================================================
# Constraints again, against the built trees
# ============================================================================

set ::clock_tree_built 1
read_mode_constraints func
estimate_from_extraction_rules
estimate_parasitics -placement

# ============================================================================
# Partition clock pins and port registers
# ============================================================================

# Estimated from the extraction rules, the registers' mean arrival came
# within 1 ps of the routed top's and the port registers' leaves within
# 2 ps of their place against it, where the tree's own wire values read the
# mean 28 ps late and the stations 6 to 16 ps late. Partition pins and port
# leaves are therefore brought to the mean here, ahead of the repairs, which
# work on the same estimates.
set clock_tune_insert 1
source flow/top/partition_clock.tcl
source flow/top/port_clock.tcl
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ============================================================================
# Repair at both corners
# ============================================================================

# Sign-off holds the scan enable's tree to the slew limit in every mode, and
# a net held by case analysis is skipped by the repair, so it is released.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin

# Hold is repaired with the scan enable free too, so that the shift paths,
# whose hold check doesn't depend on the period, get their buffers. Setup
# of those paths is left to the shift mode's own period.
unset_case_analysis [get_ports scan_en]
repair_hold_in_two_passes [list -setup_margin $cts_delay_setup_margin] [list -hold_margin $cts_hold_margin] \
    $hold_delay_kept_nets
set_case_analysis 0 [get_ports scan_en]

# The repair's own figure times the scan enable's paths at the functional
# period, so the delay cells' setup is read again with the enable held.
puts "Hold: worst setup slack through a delay cell in func [hold_delay_cell_setup_slack] ps"

detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage_summary 4_cts
save_stage 4_cts
