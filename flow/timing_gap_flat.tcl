# ============================================================================
# timing_gap_flat.tcl : failing endpoints of both levels timed flat
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set output $::env(GAP_OUTPUT)

# Netlists and kit views
foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
}
read_verilog $::env(CORE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bfd_top

# Parasitics
for {set copy 0} {$copy < 8} {incr copy} {
    read_spef -path u_core$copy $::env(CORE_SPEF)
}
read_spef $::env(TOP_SPEF)

# Constraints
set ::clock_tree_built 1
set sdc_mode $mode
read_sdc constraints/bfd_top.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# Failing endpoints
set stream [open $output w]
puts $stream [join {record check slack_ps start end launch_ps capture_ps} "\t"]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 200000 \
                   -endpoint_path_count 1 -slack_max 0]
    foreach path $paths {
        set first [lindex [$path points] 0]
        puts $stream [join [list path $check \
            [format %.2f [sta::time_sta_ui [$path slack]]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] \
            [format %.2f [sta::time_sta_ui [$first arrival]]] \
            [format %.2f [sta::time_sta_ui [$path target_clk_delay]]]] "\t"]
    }
}
# Clock arrivals, midway between early and late
set head "(core_clk ^) r "
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
    set cell [get_property [get_property $pin instance] ref_name]
    puts $stream [join [list clock $cell [format %.2f [expr {($early + $late) / 2}]] \
        [get_full_name $pin] - - -] "\t"]
}
close $stream
puts "GAP written $output"
