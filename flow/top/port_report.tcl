# ============================================================================
# port_report.tcl : port registers' clock arrival on the routed top
# ============================================================================

# The plan asks for the station, read and host port registers within 10 ps
# of the mean clock arrival that the port budgets count from, at SS. This
# report times the final layout on the final SPEF, extracted from its DEF as
# sign-off extracts (flow/reference_spef.tcl), and lists
# each port register's offset from the mean of the top's registers at each
# corner, by leaf, with the extremes. It judges nothing.

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl
source flow/top/clock_tune.tcl

set stage $::env(STAGE)

read_top_physical
read_top_corners $clock_tune_corners
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
foreach corner $clock_tune_corners {
    read_spef -corner $corner $build_dir/$stage.spef
}
read_mode_constraints func
foreach corner $clock_tune_corners {
    read_spef -corner $corner $build_dir/$stage.spef
}

# Registers at the named ports, as the port clock step finds them
set registers {}
foreach pin [get_fanout -from [get_ports $port_clock_inputs] -endpoints_only -flat] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] {
        dict set registers [get_full_name $clock_pin] input
    }
}
foreach pin [get_fanin -to [get_ports $port_clock_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property [$pin instance] is_macro]} continue
    dict set registers [get_full_name $pin] output
}
if {![dict size $registers]} {
    error "port report: no port registers found"
}

set means [clock_tune_register_means]
set report_file $build_dir/reports/${stage}_port_clock.rpt
set report [open $report_file w]
puts $report "# Port registers' clock arrival against the mean of the top's registers,"
puts $report "# on $stage.spef, extracted from $stage.def as sign-off extracts; offsets in ps at [join $clock_tune_corners /]"
puts $report [format "# means %s ps" [join [lmap corner $clock_tune_corners {format %.1f [dict get $means $corner]}] /]]
puts $report "# register side leaf offsets"

set extremes [dict create]
set beyond 0
foreach name [lsort [dict keys $registers]] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set offsets {}
    foreach corner $clock_tune_corners {
        set offset [expr {[lindex [clock_tune_arrival $pin $corner] 0] - [dict get $means $corner]}]
        lappend offsets $offset
        if {![dict exists $extremes $corner]} {
            dict set extremes $corner [list $offset $offset]
        }
        lassign [dict get $extremes $corner] low high
        dict set extremes $corner [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
    }
    if {abs([lindex $offsets 0]) > 10.0} {
        incr beyond
    }
    puts $report [format "%s %s %s %s" $name [dict get $registers $name] \
        [get_full_name [get_nets -of_objects $pin]] [clock_tune_format $offsets]]
}
set summary [format "Port registers: %d, at %s" [dict size $registers] [join [lmap corner $clock_tune_corners {
    lassign [dict get $extremes $corner] low high
    format "%s %+.1f to %+.1f ps" $corner $low $high
}] ", "]]
append summary [format "; %d beyond 10 ps at %s" $beyond [lindex $clock_tune_corners 0]]
puts $report $summary
close $report
puts $summary
