# ============================================================================
# report.tcl : timing of one stage in one mode at one corner
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)

read_physical_views
read_timing_views $corner

# The top reads the partition's abstract and its view of this corner.
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
    read_liberty $::env(PARTITION_LIB_$corner)
}
read_db $build_dir/$stage.odb
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
# The constraints pick the register that the port budgets count from by
# its clock arrival, so a routed stage's parasitics are read before them as
# well as after, as sign-off reads them. Read only after, the choice fell on
# other registers and the partition's setup at SS read 1.5 ps low.
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
}
read_mode_constraints $mode
if {[file exists $spef]} {
    read_spef $spef
} elseif {[file exists $build_dir/$stage.guide]} {
    read_guides $build_dir/$stage.guide
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The slow corner's report keeps the plain name that the placement gate reads.
if {$corner eq "SS"} {
    set report_file $build_dir/reports/${stage}_$mode.rpt
} else {
    set report_file $build_dir/reports/${stage}_${mode}_$corner.rpt
}
file delete $report_file

# ============================================================================
# Summary
# ============================================================================

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set setup_tns   [total_negative_slack -max]
set summary [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $stage $mode $corner $setup_slack $setup_tns $hold_slack]
puts $summary

set report [open $report_file w]
puts $report $summary
close $report

# ============================================================================
# Macro paths
# ============================================================================

# Paths into and out of every macro, which keep 40 ps in func because the
# macro views are abstract.
set report [open $report_file a]
puts $report "\nMacro paths (worst setup slack, ps)"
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

# ============================================================================
# Worst paths
# ============================================================================

# One line a path, start to end, for the RTL owners
set report [open $report_file a]
puts $report "\nWorst setup paths (slack ps, start, end)"
foreach path [find_timing_paths -path_delay max -group_path_count 25 -unique_paths_to_endpoint] {
    puts $report [format "  %8.1f  %-50s %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $report

# ============================================================================
# Constraint gaps
# ============================================================================

# Empty when every endpoint is timed, no loop is left and every register
# has its clock
set gaps_file [file rootname $report_file]_constraints.rpt
check_setup -verbose > $gaps_file

# An input that no cell reads (AHB-Lite bits that no register holds) shows
# as an endpoint without a check. Such inputs are listed in a report of
# their own and leave the gaps; every other endpoint stays.
set unread {}
foreach port [get_ports -quiet -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        lappend unread [get_full_name $port]
    }
}
set stream [open $gaps_file]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set kept {}
set endpoints {}
set section other
foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![string match "  *" $line]} {
        set section [expr {[regexp {unconstrained endpoints} $line] ? "endpoints" : "other"}]
        if {$section eq "other"} { lappend kept $line }
        continue
    }
    if {$section eq "other"} {
        lappend kept $line
    } elseif {[string trim $line] ni $unread} {
        lappend endpoints $line
    }
}
set stream [open $gaps_file w]
if {[llength $endpoints]} {
    puts $stream "Warning: There are [llength $endpoints] unconstrained endpoints."
    puts $stream [join $endpoints "\n"]
}
foreach line $kept {
    puts $stream $line
}
close $stream
set stream [open [file rootname $report_file]_unread.rpt w]
puts $stream [join $unread "\n"]
close $stream

report_checks -path_delay max -group_path_count 40 -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
