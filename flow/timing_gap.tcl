# ============================================================================
# timing_gap.tcl : failing endpoints and clock arrivals of a routed level
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set output $::env(GAP_OUTPUT)

read_physical_views
read_timing_views $corner
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
    read_liberty $::env(PARTITION_LIB_$corner)
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_spef $build_dir/$stage.spef
read_mode_constraints $mode
read_spef $build_dir/$stage.spef

set stream [open $output w]
puts $stream [join {record check slack_ps start end launch_ps capture_ps hold_buffers_ps} "\t"]

# ============================================================================
# Failing endpoints
# ============================================================================

# One path an endpoint, with the clock arrival at both registers, so that a
# path can be judged against a planned clock arrival as well.
proc launch_arrival {path} {
    set first [lindex [$path points] 0]
    return [sta::time_sta_ui [$first arrival]]
}

foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 200000 \
                   -endpoint_path_count 1 -slack_max 0]
    foreach path $paths {
        puts $stream [join [list path $check \
            [format %.2f [sta::time_sta_ui [$path slack]]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] \
            [format %.2f [launch_arrival $path]] \
            [format %.2f [sta::time_sta_ui [$path target_clk_delay]]]] "\t"]
    }
}

# ============================================================================
# Macro paths and gate enables
# ============================================================================

# The worst setup path into every macro input, out of every macro output and
# into every macro clock gate's enable, passing or not. The delay of the hold
# buffers on the path is kept apart, since a macro clocked earlier needs
# fewer of them.
proc hold_buffer_delay {path} {
    set total 0.0
    set previous ""
    foreach point [$path points] {
        set pin [$point pin]
        if {$previous ne "" && [get_property $pin direction] eq "output"
            && [string match hold* [get_full_name [get_property $pin instance]]]} {
            set total [expr {$total + [sta::time_sta_ui [$point arrival]] - [sta::time_sta_ui [$previous arrival]]}]
        }
        set previous $point
    }
    return $total
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell] {
        lappend macro_pins $pin
    }
}
foreach pin [concat $macro_pins [get_pins -quiet *clk_gate.u_icg/ENA]] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    } else {
        set path [lindex [find_timing_paths -from $pin -path_delay max] 0]
    }
    if {$path eq ""} continue
    puts $stream [join [list macro setup \
        [format %.2f [sta::time_sta_ui [$path slack]]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] \
        [format %.2f [launch_arrival $path]] \
        [format %.2f [sta::time_sta_ui [$path target_clk_delay]]] \
        [format %.2f [hold_buffer_delay $path]]] "\t"]
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Rising-edge arrival at every register, macro and gate clock pin, midway
# between early and late, as the port budgets count it.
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
foreach pin [get_pins -quiet *clk_gate.u_icg/CLK] {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin]"
    }
    puts $stream [join [list clock ICG [format %.2f [expr {($early + $late) / 2}]] \
        [get_full_name $pin] - - -] "\t"]
}
close $stream
puts "GAP written $output"
