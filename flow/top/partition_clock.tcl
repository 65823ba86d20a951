# ============================================================================
# partition_clock.tcl : partition clock pins brought to the top's mean
# ============================================================================

# A partition's registers are clocked at its pin's arrival plus the
# partition's mean insertion, read from the measured table at the pin's
# slew. The buffer that drives the pin is sized, and a buffer is added after
# it where sizing leaves the pin early, so that the partition's registers
# lie nearest the top's register mean at both corners. Buffers are added
# only where the caller sets clock_tune_insert, on estimated wires.

source flow/top/clock_tune.tcl

proc partition_clock_insertion {corner slew} {
    global partition_insertion
    set slews [dict get $partition_insertion $corner slews]
    set means [dict get $partition_insertion $corner means]
    set last [expr {[llength $slews] - 2}]
    for {set index 0} {$index < $last} {incr index} {
        if {$slew <= [lindex $slews [expr {$index + 1}]]} break
    }
    lassign [lrange $slews $index [expr {$index + 1}]] low high
    lassign [lrange $means $index [expr {$index + 1}]] at next
    expr {$at + ($slew - $low) / ($high - $low) * ($next - $at)}
}

# Offsets of the partition's registers from the top's at each corner, and
# the pin's slew at the first corner
proc partition_clock_offsets {pin} {
    global clock_tune_corners partition_clock_means
    set offsets {}
    set slews {}
    foreach corner $clock_tune_corners {
        lassign [clock_tune_arrival $pin $corner] arrival slew
        set registers [expr {$arrival + [partition_clock_insertion $corner $slew]}]
        lappend offsets [expr {$registers - [dict get $partition_clock_means $corner]}]
        lappend slews $slew
    }
    list $offsets [lindex $slews 0]
}

proc partition_clock_tune {pin} {
    global partition_clock_tolerance partition_clock_buffers clock_tune_insert
    set measure [list partition_clock_offsets $pin]
    set net [get_nets -of_objects $pin]
    set driver [clock_tune_driver $net]
    if {$driver eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        error "partition clock: [get_full_name $pin] has no buffer of its own"
    }
    set chain [list $driver]
    unset_dont_touch $driver
    set score [clock_tune_size $measure $driver]

    # A buffer after the last one, on its place, where the pin is still
    # early on average over the corners
    lassign [{*}$measure] offsets
    while {$clock_tune_insert && [tcl::mathop::+ {*}$offsets] / [llength $offsets] < -$partition_clock_tolerance
           && [llength $chain] <= $partition_clock_buffers} {
        set driver [lindex $chain end]
        set buffer [insert_buffer -buffer_cell [get_property $driver ref_name] -net [get_full_name $net] \
            -location [clock_tune_location $driver] -buffer_name clkbuf_partition_ -net_name clknet_partition_]
        estimate_parasitics -placement
        clock_tune_size $measure $buffer
        set with_buffer [clock_tune_size $measure $driver]
        if {$with_buffer >= $score} {
            remove_buffers [list $buffer]
            estimate_parasitics -placement
            clock_tune_size $measure $driver
            break
        }
        set score $with_buffer
        lappend chain $buffer
        lassign [{*}$measure] offsets
    }

    # Later repairs leave these cells as they are
    foreach inst $chain {
        set_dont_touch $inst
    }
    lassign [{*}$measure] offsets
    list $offsets [lmap inst $chain {get_property $inst ref_name}]
}

# ============================================================================
# Partition clock pins
# ============================================================================

set partition_clock_means [clock_tune_register_means]
foreach partition [get_cells -filter "ref_name == $partition_master"] {
    set pin [get_pins [get_full_name $partition]/$partition_clock_pin]
    lassign [partition_clock_offsets $pin] before
    lassign [partition_clock_tune $pin] after cells
    puts [format "Partition clock: %-18s %s ps, now %s ps, %s" [get_full_name $pin] \
        [clock_tune_format $before] [clock_tune_format $after] [join $cells " + "]]
}
puts [format "Partition clock: top register means %s ps at %s" \
    [join [lmap value [dict values $partition_clock_means] {format %.1f $value}] /] [join $clock_tune_corners /]]
