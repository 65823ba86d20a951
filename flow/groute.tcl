# ============================================================================
# groute.tcl : global route, repair on routed estimates, antennas
# ============================================================================

source flow/common.tcl
source flow/settings/$level.floorplan.tcl
source flow/settings/$level.cts.tcl
source flow/settings/$level.route.tcl
source flow/hold_repair.tcl

read_physical_views
read_corner_views {SS FF}
read_db $build_dir/4_cts.odb
set sdc_test_free 1
set ::clock_tree_built 1
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $groute_adjustment

# ============================================================================
# First global route
# ============================================================================

global_route -congestion_report_file $build_dir/reports/5_1_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_summary 5_1_groute_first

# ============================================================================
# Repair on global routes
# ============================================================================

# test_mode is static in every mode. Repair here put inverter pairs on it
# at 667 ps, so the net that still reaches the gates' test enables straight
# from the port is left alone.
set_dont_touch [get_nets test_mode]
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_hold_in_two_passes [list -setup_margin $groute_delay_setup_margin] [list -hold_margin $groute_hold_margin]
detailed_placement -max_displacement $groute_max_displacement

# ============================================================================
# Final global route
# ============================================================================

# Routed afresh rather than incrementally, so that the congestion table at
# the end of the log describes the guides that the detailed router gets. The
# router writes no congestion report when nothing overflows, so an older one
# is removed first.
file delete $build_dir/reports/5_1_groute_congestion.rpt
global_route -congestion_report_file $build_dir/reports/5_1_groute_congestion.rpt -verbose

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

# ============================================================================
# Results
# ============================================================================

check_placement -verbose
write_guides $build_dir/5_1_groute.guide
save_stage 5_1_groute
