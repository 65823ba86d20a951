# ============================================================================
# flat_timing.tcl : both levels timed flat, one mode and corner
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set sdc        $::env(FLAT_SDC)
set report_dir $::env(FLAT_REPORT_DIR)
set top_spef   $::env(FLAT_TOP_SPEF)
set core_spef  $::env(FLAT_CORE_SPEF)
set copies     $::env(FLAT_COPIES)

set summary_file $report_dir/${mode}_$corner.summary
set paths_file   $report_dir/${mode}_$corner.paths
set gaps_file    $report_dir/${mode}_$corner.constraints
set annotation   $report_dir/${mode}_$corner.annotation
file delete -force $summary_file $paths_file $gaps_file $annotation

# ============================================================================
# Netlists and kit views
# ============================================================================

# No LEF is read, so the design links from Liberty alone and every bfd_core
# instance resolves to the partition's netlist.
foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
}
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# ============================================================================
# Parasitics
# ============================================================================

foreach copy $copies {
    read_spef -path $copy $core_spef
}
if {$top_spef ne ""} {
    read_spef $top_spef
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
puts "FLAT SDC $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "FLAT SDC READ"

# A load set by the constraints is timed wrongly until the parasitics of its
# net are read again.
if {$top_spef ne ""} {
    read_spef $top_spef
}

# ============================================================================
# Summary
# ============================================================================

set summary [open $summary_file w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "copies [llength $copies]"
puts $summary "top_parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $summary [format "setup_wns %.2f" [worst_slack -max]]
puts $summary [format "setup_tns %.2f" [total_negative_slack -max]]
puts $summary [format "hold_wns %.2f" [worst_slack -min]]
puts $summary [format "hold_tns %.2f" [total_negative_slack -min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
puts $summary "setup_failing $setup_failing"
puts $summary "hold_failing $hold_failing"
foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
        puts $summary [format "worst_%s %.2f %s %s" $delay [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}
close $summary

# ============================================================================
# Constraint gaps
# ============================================================================

check_setup -verbose > $gaps_file

# An input that no cell reads (AHB-Lite bits that no register holds) shows
# as an endpoint without a check. It goes to a list of its own, beside the
# gaps file, and every other endpoint stays a gap.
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
set stream [open [file rootname $gaps_file].unread w]
puts $stream [join $unread "\n"]
close $stream

# ============================================================================
# Parasitic annotation
# ============================================================================

# A driver without parasitics counts only where its net has a load, since
# extraction writes no net for a dangling output.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set listing [open $annotation w]
set kind ""
foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ partially} $line]} {
        set kind partial
        continue
    }
    if {[regexp {^Found \d+ unannotated} $line]} {
        set kind none
        continue
    }
    set name [string trim $line]
    if {$kind eq "" || $name eq ""} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pattern]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
        puts $listing "$kind $name"
    }
}
close $listing

# ============================================================================
# Worst paths
# ============================================================================

report_checks -path_delay max -group_path_count 20 -format end > $paths_file
report_checks -path_delay min -group_path_count 20 -format end >> $paths_file
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $paths_file

set summary [open $summary_file a]
puts $summary "end"
close $summary
