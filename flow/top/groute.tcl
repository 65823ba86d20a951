# ============================================================================
# groute.tcl : top global route, repair on its estimates, antennas
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl
source flow/hold_repair.tcl

read_top_physical
read_top_corners {SS FF}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
set port_margin $repair_port_margin
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)

# Estimates follow the extraction rules. Without them the global routes
# read the registers' mean arrival 49 ps late and the stations up to 12 ps
# early against it, so station inputs failed setup here alone. With them
# the stations came within 2 ps of their place on the routed top.
estimate_from_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# First global route and repair
# ============================================================================

global_route -congestion_report_file $build_dir/reports/5_1_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_summary 5_1_groute_first

# Sign-off holds the scan enable's tree to the slew limit in every mode, and
# a net held by case analysis is skipped by the repair, so it is released.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $groute_setup_margin

# Hold is repaired with the scan enable free too, so that the shift paths,
# whose hold check doesn't depend on the period, get their buffers. Setup
# of those paths is left to the shift mode's own period. Without a setup
# margin here, hold buffers took the pass-through outputs from setup met to
# 12 ps short after the final global route.
unset_case_analysis [get_ports scan_en]
repair_hold_in_two_passes [list -setup_margin $groute_delay_setup_margin] \
    [list -hold_margin $groute_hold_margin -setup_margin $groute_setup_margin] $hold_delay_kept_nets
set_case_analysis 0 [get_ports scan_en]

# The repair's own figure times the scan enable's paths at the functional
# period, so the delay cells' setup is read again with the enable held.
puts "Hold: worst setup slack through a delay cell in func [hold_delay_cell_setup_slack] ps"

detailed_placement -max_displacement $detail_max_displacement

# ============================================================================
# Final global route
# ============================================================================

# Routed afresh, so that the congestion table at the end of the log is that
# of the guides, and an older report can't stand for a clean route.
file delete $build_dir/reports/5_1_groute_congestion.rpt
global_route -congestion_report_file $build_dir/reports/5_1_groute_congestion.rpt -verbose
write_global_route_segments $build_dir/reports/5_1_groute_segments.txt

estimate_parasitics -global_routing
report_stage_summary 5_1_groute

# ============================================================================
# Antennas
# ============================================================================

set antenna_count [check_antennas -report_file $build_dir/reports/5_1_groute_antenna.rpt]
puts "Antennas: $antenna_count nets over the rules on global routes"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
}

check_placement -verbose
write_guides $build_dir/5_1_groute.guide
save_stage 5_1_groute
