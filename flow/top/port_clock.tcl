# ============================================================================
# port_clock.tcl : port registers' clock brought to the mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival of the top's registers,
# so the registers at the ports are meant to be clocked at that mean. The
# tree builder balances on its own wire estimate, which left the north
# stations 24 to 31 ps early on the routed top. A leaf net whose every
# register is a port register and that arrives early by more than the
# tolerance gets a buffer ahead of its driver, about 25 ps at SS. Global
# routes read the stations' leaves up to 13 ps earlier than extraction, so
# the step runs on the extracted wires of the routed top.

proc port_clock_arrivals {clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0} continue
        scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $arrivals
}

proc port_clock_leaves {arrivals} {
    global port_clock_inputs port_clock_outputs
    set registers {}
    foreach pin [get_fanout -from [get_ports $port_clock_inputs] -endpoints_only -flat] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] {
            dict set registers [get_full_name $clock_pin] 1
        }
    }
    foreach pin [get_fanin -to [get_ports $port_clock_outputs] -startpoints_only -flat] {
        if {[$pin is_top_level_port] || [get_property [$pin instance] is_macro]} continue
        dict set registers [get_full_name $pin] 1
    }

    # Leaf nets that drive port registers only
    set leaves {}
    foreach name [dict keys $registers] {
        if {![dict exists $arrivals $name]} continue
        dict set leaves [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
    set result {}
    foreach net [dict keys $leaves] {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set names [lmap pin $loads {get_full_name $pin}]
        if {[llength [lmap name $names {expr {[dict exists $registers $name] ? [continue] : $name}}]]} continue
        dict set result $net $names
    }
    return $result
}

proc port_clock_offsets {clock corner} {
    set arrivals [port_clock_arrivals $clock $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set offsets {}
    dict for {net names} [port_clock_leaves $arrivals] {
        set times [lmap name $names {dict get $arrivals $name}]
        dict set offsets $net [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    }
    return [list $mean $offsets]
}

# ============================================================================
# Early leaves get buffers
# ============================================================================

set port_clock_added {}
lassign [port_clock_offsets $port_clock_clock $port_clock_corner] mean offsets
dict for {net offset} $offsets {
    if {$offset >= -$port_clock_tolerance} {
        puts [format "Port clock: %-28s %+6.1f ps" $net $offset]
        continue
    }
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {![string match BUF* [get_property [$driver instance] ref_name]]} {
        puts [format "Port clock: %-28s %+6.1f ps, driven by no buffer, left" $net $offset]
        continue
    }
    set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell $port_clock_buffer -load_pins $input \
        -buffer_name port_clock -net_name port_clock]
    lappend port_clock_added [get_full_name $buffer]
    puts [format "Port clock: %-28s %+6.1f ps, buffer %s ahead of %s" \
        $net $offset [get_full_name $buffer] [get_full_name $input]]
}
puts [format "Port clock: mean %.1f ps, %d port leaves, %d buffers added" \
    $mean [dict size $offsets] [llength $port_clock_added]]
