# ============================================================================
# correlation.tcl : final timing of one corner on a given SPEF
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set spef   $::env(CORRELATION_SPEF)
set output $::env(CORRELATION_OUTPUT)

# Session as in the stage's timing report, only the SPEF differs
read_physical_views
read_timing_views $corner
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
    read_liberty $::env(PARTITION_LIB_$corner)
}
if {[info exists ::env(CORRELATION_DEF)]} {
    read_def $build_dir/$stage.def
} else {
    read_db $build_dir/$stage.odb
}
set ::clock_tree_built 1
read_spef $spef
read_mode_constraints $mode
read_spef $spef

# Worst setup and hold, every check type, with their paths
set stream [open $output.tmp w]
puts $stream "spef\t$spef"
foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        error "correlation: no $check path in $mode at $corner"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $stream [format "%s\t%.2f\t%s\t%s" $check [worst_slack -$side] $start $end]
}
close $stream
file rename -force $output.tmp $output

report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 2 > [file rootname $output]_setup.rpt
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 2 > [file rootname $output]_hold.rpt
