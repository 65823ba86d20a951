# ============================================================================
# route.tcl : global route of the placed top with its congestion
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl

read_physical_views
read_lef $::env(PARTITION_LEF)
read_timing_views SS
read_liberty $::env(PARTITION_LIB_SS)
read_db $build_dir/3_place.odb
read_mode_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

global_route -guide_file $build_dir/4_groute.guide \
    -congestion_report_file $build_dir/reports/4_groute_congestion.rpt -verbose
write_global_route_segments $build_dir/reports/4_groute_segments.txt

# ============================================================================
# Timing on the routes
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_groute
