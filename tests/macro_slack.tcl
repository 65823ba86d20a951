# ============================================================================
# macro_slack.tcl : worst setup slack into and out of every macro
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set output $::env(MACRO_SLACK_REPORT)

read_physical_views
read_timing_views SS
read_db $build_dir/$stage.odb
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_mode_constraints func

# Parasitics: the stage's own SPEF, else extraction of a routed design,
# else the placement estimate
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
    set parasitics "spef"
} elseif {[regexp {^(5_2|6)_} $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ============================================================================
# Macro paths
# ============================================================================

set report [open $output w]
puts $report "$stage func SS, parasitics: $parasitics"
puts $report "Macro paths (worst setup slack, ps)"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set into_path [lindex [find_timing_paths -to $inputs -path_delay max] 0]
    set out_path  [lindex [find_timing_paths -from $outputs -path_delay max] 0]
    set into [expr {$into_path eq "" ? "none" : [format "%.1f" [sta::time_sta_ui [$into_path slack]]]}]
    set out  [expr {$out_path  eq "" ? "none" : [format "%.1f" [sta::time_sta_ui [$out_path slack]]]}]
    puts $report [format "  %-40s into %8s  out of %8s" $name $into $out]
}
close $report
