# ============================================================================
# droute.tcl : top detailed route on M2 to M7 from the global guides
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl

read_top_physical
read_top_corners {SS FF}
read_db $build_dir/5_1_groute.odb
set ::clock_tree_built 1
read_mode_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/5_1_groute.guide

detailed_route -bottom_routing_layer $droute_bottom_layer -top_routing_layer $droute_top_layer \
    -or_seed $droute_seed -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

set antenna_count [check_antennas -report_file $build_dir/reports/5_2_route_antenna.rpt]
set wiring_faults [wiring_faults]
puts "Route: $antenna_count antenna nets, $wiring_faults wiring faults"

save_stage 5_2_route
