# ============================================================================
# port_clock.tcl : port registers' clock brought to the mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival of the top's registers,
# so the registers at the ports are meant to be clocked at that mean. The
# tree builder balances on its own wire estimate, which left the north
# stations 24 to 31 ps early on the routed top. A leaf net whose every
# register is a port register and whose registers' mean lies off the mean
# by more than the tolerance at either corner has its driver sized, and a
# buffer ahead of its driver where it is still early, so that the larger of
# the two corners' offsets is least. A fixed buffer of about 25 ps took
# leaves from -13 ps to +22 ps. Buffers are added only where the caller
# sets clock_tune_insert, on estimated wires: on extracted wires a changed
# net loses its parasitics.

source flow/top/clock_tune.tcl

# Clock pins of the registers at the ports, by leaf net, on leaves that
# drive port registers alone
proc port_clock_leaves {} {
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

    set leaves {}
    foreach name [dict keys $registers] {
        dict set leaves [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
    set result {}
    foreach net [dict keys $leaves] {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set names [lmap pin $loads {get_full_name $pin}]
        if {[llength [lmap name $names {expr {[dict exists $registers $name] ? [continue] : $name}}]]} continue
        dict set result $net $loads
    }
    return $result
}

# Offsets of a leaf's registers from the mean at each corner, and their
# largest slew at the first corner
proc port_clock_offsets {loads} {
    global clock_tune_corners port_clock_means
    set offsets {}
    foreach corner $clock_tune_corners {
        set total 0.0
        set slews {}
        foreach pin $loads {
            lassign [clock_tune_arrival $pin $corner] arrival slew
            set total [expr {$total + $arrival}]
            lappend slews $slew
        }
        lappend offsets [expr {$total / [llength $loads] - [dict get $port_clock_means $corner]}]
        if {![info exists first_slew]} {
            set first_slew [tcl::mathfunc::max {*}$slews]
        }
    }
    list $offsets $first_slew
}

# ============================================================================
# Port leaves
# ============================================================================

set port_clock_means [clock_tune_register_means]
set port_clock_added 0
set port_clock_sized 0
dict for {net loads} [port_clock_leaves] {
    set measure [list port_clock_offsets $loads]
    lassign [{*}$measure] before
    set score [clock_tune_score $before]
    set driver [clock_tune_driver [get_nets $net]]
    if {$score <= $port_clock_tolerance || $driver eq ""} {
        puts [format "Port clock: %-28s %s ps%s" $net [clock_tune_format $before] \
            [expr {$driver eq "" ? ", driven by no buffer, left" : ""}]]
        continue
    }
    set cell [get_property $driver ref_name]
    set score [clock_tune_size $measure $driver]
    if {[get_property $driver ref_name] ne $cell} {
        incr port_clock_sized
    }

    # A buffer ahead of the driver, on its place, where the leaf is still
    # early on average over the corners
    lassign [{*}$measure] offsets
    set buffer ""
    if {$clock_tune_insert && [tcl::mathop::+ {*}$offsets] / [llength $offsets] < -$port_clock_tolerance} {
        set input [get_pins -of_objects $driver -filter "direction == input"]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $input \
            -location [clock_tune_location $driver] -buffer_name port_clock -net_name port_clock]
        estimate_parasitics -placement
        clock_tune_size $measure $buffer
        if {[clock_tune_size $measure $driver] >= $score} {
            remove_buffers [list $buffer]
            estimate_parasitics -placement
            clock_tune_size $measure $driver
            set buffer ""
        } else {
            incr port_clock_added
        }
    }
    lassign [{*}$measure] after
    puts [format "Port clock: %-28s %s ps, now %s ps, %s%s" $net [clock_tune_format $before] \
        [clock_tune_format $after] [get_property $driver ref_name] \
        [expr {$buffer eq "" ? "" : " behind [get_property $buffer ref_name] [get_full_name $buffer]"}]]
}

# A leaf's size or buffer loads its parent net, which moves the leaves
# beside it, so every leaf still off the mean is sized once more.
dict for {net loads} [port_clock_leaves] {
    set measure [list port_clock_offsets $loads]
    lassign [{*}$measure] before
    set driver [clock_tune_driver [get_nets $net]]
    if {[clock_tune_score $before] <= $port_clock_tolerance || $driver eq ""} continue
    set cell [get_property $driver ref_name]
    clock_tune_size $measure $driver
    if {[get_property $driver ref_name] eq $cell} continue
    incr port_clock_sized
    lassign [{*}$measure] after
    puts [format "Port clock: %-28s %s ps, now %s ps, %s" $net [clock_tune_format $before] \
        [clock_tune_format $after] [get_property $driver ref_name]]
}
puts [format "Port clock: means %s ps at %s, %d drivers sized, %d buffers added" \
    [join [lmap value [dict values $port_clock_means] {format %.1f $value}] /] [join $clock_tune_corners /] \
    $port_clock_sized $port_clock_added]
