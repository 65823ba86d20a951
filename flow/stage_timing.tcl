# ============================================================================
# stage_timing.tcl : func timing of a clocked stage at one corner
# ============================================================================

source flow/common.tcl
source flow/settings/$level.cts.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)

read_physical_views
read_timing_views $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_mode_constraints func

# Routed stages are extracted, so their figures come from real wires. The
# database is not written again here, because extraction drops the router's
# patches.
if {[string match 5_2_* $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}

set report_file $build_dir/reports/${stage}_func_$corner.rpt

# ============================================================================
# Summary
# ============================================================================

set summary [format "%s func %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $stage $corner [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
puts $summary

set report [open $report_file w]
puts $report $summary
close $report

# ============================================================================
# Paths and limits
# ============================================================================

report_clock_skew >> $report_file
report_clock_skew -hold >> $report_file
report_checks -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -group_path_count 20 -format end >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
