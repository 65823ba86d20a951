# ============================================================================
# port_clock.tcl : port registers' clock brought to the mean arrival
# ============================================================================

# The port budgets count from the mean clock arrival of the top's registers,
# so the registers at the ports are meant to be clocked at that mean. The
# tree builder balances on its own wire estimate, which left the north
# stations 24 to 31 ps early on the routed top. A leaf net whose port
# registers' mean lies off the mean by more than the tolerance at either
# corner has its driver sized, and a buffer ahead of its driver where it is
# still early, so that the larger of the two corners' offsets is least. A
# fixed buffer of about 25 ps took leaves from -13 ps to +22 ps. Buffers are
# added only where the caller sets clock_tune_insert, on estimated wires: on
# extracted wires a changed net loses its parasitics.

source flow/top/clock_tune.tcl

# Clock pins of the registers at the ports, by leaf net, on every leaf that
# drives a port register. Most such leaves also clock other registers of the
# same unit: on the routed top of release 1.4, 60 of the 90 leaves with port
# registers did, and the other registers on each lay within 1 ps of its port
# registers in sign-off's extraction. Left out, the unloader's leaves kept the host registers 10 to
# 18 ps early in sign-off. A leaf is measured by its port registers and
# moved whole.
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
        dict set result $net [lmap pin $loads {expr {[dict exists $registers [get_full_name $pin]] ? $pin : [continue]}}]
    }
    return $result
}

# The buffer that the tree step put ahead of a leaf's driver, where it
# drives that driver alone
proc port_clock_feeder {driver} {
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set net [get_nets -of_objects $input]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        return ""
    }
    set feeder [clock_tune_driver $net]
    if {$feeder eq "" || ![string match port_clock* [get_full_name $feeder]]} {
        return ""
    }
    return $feeder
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

# Moves a leaf driver's input onto the net above its parent where the parent
# stands farther than port_clock_detour from it and the parent's own driver
# nearer. Returns the parent left behind, or nothing.
proc port_clock_skip_detour {driver} {
    global port_clock_detour
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set parent [clock_tune_driver [get_nets -of_objects $input]]
    if {$parent eq ""} {
        return ""
    }
    set above [get_nets -of_objects [get_pins -of_objects $parent -filter "direction == input"]]
    set grandparent [clock_tune_driver $above]
    if {$grandparent eq ""} {
        return ""
    }
    set here [clock_tune_location $driver]
    set detour [port_clock_distance $here [clock_tune_location $parent]]
    if {$detour <= $port_clock_detour || [port_clock_distance $here [clock_tune_location $grandparent]] >= $detour} {
        return ""
    }
    set block [ord::get_db_block]
    foreach iterm [[$block findInst [get_full_name $driver]] getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect [$block findNet [get_full_name $above]]
        }
    }
    return $parent
}

proc port_clock_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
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

    # On the routed top, a buffer that the tree step put ahead of the driver
    # is sized too, since the driver alone can't take back its delay.
    set feeder [expr {$clock_tune_insert ? "" : [port_clock_feeder $driver]}]
    if {$feeder ne ""} {
        set feeder_cell [get_property $feeder ref_name]
        clock_tune_size $measure $feeder
        set score [clock_tune_size $measure $driver]
        if {[get_property $feeder ref_name] ne $feeder_cell} {
            incr port_clock_sized
        }
    }

    # A leaf still off the mean may hang on a detour where the tree builder
    # paired it with a leaf of another zone: on one top a station's leaf in
    # the south strip took its clock from a buffer in the spine, 109 um
    # away, whose own parent stood 4.5 um from the leaf. Its wires made it
    # -6 ps early at SS and +12 ps late at FF on estimates, past any size,
    # and +10 and +23 ps late after routing. The leaf then moves onto the
    # net above its parent, and buffers on its place bring it to the mean.
    lassign [{*}$measure] offsets
    set moved ""
    if {$clock_tune_insert && [clock_tune_score $offsets] > $port_clock_tolerance} {
        set moved [port_clock_skip_detour $driver]
        if {$moved ne ""} {
            estimate_parasitics -placement
            set score [clock_tune_size $measure $driver]
            lassign [{*}$measure] offsets
        }
    }

    # Buffers ahead of the driver, on its place, while the leaf is still
    # early on average over the corners: one, or a chain on a moved leaf
    set buffer ""
    set top $driver
    set chain 0
    set chain_limit [expr {$moved eq "" ? 1 : $port_clock_detour_buffers}]
    while {$clock_tune_insert && [tcl::mathop::+ {*}$offsets] / [llength $offsets] < -$port_clock_tolerance
           && $chain < $chain_limit} {
        set input [get_pins -of_objects $top -filter "direction == input"]
        set added [insert_buffer -buffer_cell $cell -load_pins $input \
            -location [clock_tune_location $driver] -buffer_name port_clock -net_name port_clock]
        estimate_parasitics -placement
        clock_tune_size $measure $added
        set with_buffer [clock_tune_size $measure $driver]
        if {$with_buffer >= $score} {
            remove_buffers [list $added]
            estimate_parasitics -placement
            clock_tune_size $measure $driver
            break
        }
        set score $with_buffer
        set buffer $added
        set top $added
        incr port_clock_added
        incr chain
        lassign [{*}$measure] offsets
    }
    if {$moved ne ""} {
        puts "Port clock: $net moved off its parent [get_full_name $moved], a detour of the tree"
    }
    if {$feeder ne ""} {
        set buffer $feeder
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
# ============================================================================
# Parents of the port leaves on the routed top
# ============================================================================

# Some leaves stay off the mean at every size of their own driver within
# the slew limit: two BUFx8 leaves of a station read 9 to 10 ps early in
# sign-off's extraction, 14 to 21 ps early at the larger sizes and 2 ps
# late at BUFx4, whose slew of 57 ps passes the limit. The buffer above them, where it clocks port leaves
# alone, is then sized too: each of its sizes is tried with its leaves'
# buffers sized again beneath it, and the set whose worst leaf lies least
# off the mean at either corner is kept.

# Offsets of several leaves, and the largest slew at their registers and at
# the given buffer inputs
proc port_clock_group_offsets {leaf_loads inputs} {
    global clock_tune_corners
    set offsets {}
    set slews {}
    foreach loads $leaf_loads {
        lassign [port_clock_offsets $loads] leaf_offsets slew
        lappend offsets {*}$leaf_offsets
        lappend slews $slew
    }
    foreach pin $inputs {
        lappend slews [lindex [clock_tune_arrival $pin [lindex $clock_tune_corners 0]] 1]
    }
    list $offsets [tcl::mathfunc::max {*}$slews]
}

# The buffers of a leaf, topmost first: the tree step's buffer, if any, and
# the driver
proc port_clock_leaf_buffers {net} {
    set driver [clock_tune_driver [get_nets $net]]
    if {$driver eq ""} {
        return {}
    }
    set feeder [port_clock_feeder $driver]
    expr {$feeder eq "" ? [list $driver] : [list $feeder $driver]}
}

if {!$clock_tune_insert} {
    set leaves [port_clock_leaves]
    set groups [dict create]
    dict for {net loads} $leaves {
        set buffers [port_clock_leaf_buffers $net]
        if {![llength $buffers]} continue
        set input [get_pins -of_objects [lindex $buffers 0] -filter "direction == input"]
        set parent [clock_tune_driver [get_nets -of_objects $input]]
        if {$parent ne ""} {
            dict lappend groups [get_full_name $parent] $net
        }
    }
    dict for {parent_name nets} $groups {
        set parent [get_cells $parent_name]
        set parent_net [get_nets -of_objects [get_pins -of_objects $parent -filter "direction == output"]]
        set inputs [get_pins -of_objects $parent_net -filter "direction == input"]
        set tops [lmap net $nets {get_full_name [lindex [port_clock_leaf_buffers $net] 0]}]
        if {[llength [lmap pin $inputs {expr {[get_full_name [$pin instance]] in $tops ? [continue] : $pin}}]]} continue
        set leaf_loads [lmap net $nets {dict get $leaves $net}]
        set group_measure [list port_clock_group_offsets $leaf_loads $inputs]
        lassign [{*}$group_measure] before
        set before_score [clock_tune_score $before]
        if {$before_score <= $port_clock_tolerance} continue

        # Every leaf buffer of the group, with its leaf's measure
        set members {}
        foreach net $nets loads $leaf_loads {
            foreach buffer [port_clock_leaf_buffers $net] {
                lappend members $buffer [list port_clock_offsets $loads]
            }
        }
        set cells [list $parent {*}[dict keys $members]]
        set parent_cell [get_property $parent ref_name]
        set best_score $before_score
        set best [lmap inst $cells {get_property $inst ref_name}]
        foreach cell $clock_tune_cells {
            replace_cell $parent $cell
            dict for {buffer measure} $members {
                clock_tune_size $measure $buffer
            }
            lassign [{*}$group_measure] offsets slew
            set score [clock_tune_score $offsets]
            if {$slew <= $clock_tune_max_slew && $score < $best_score} {
                set best_score $score
                set best [lmap inst $cells {get_property $inst ref_name}]
            }
        }
        foreach inst $cells cell $best {
            if {[get_property $inst ref_name] ne $cell} {
                replace_cell $inst $cell
            }
        }
        if {[get_property $parent ref_name] ne $parent_cell} {
            incr port_clock_sized
        }
        lassign [{*}$group_measure] after
        puts [format "Port clock: parent %-21s %d leaves, worst %.1f ps, now %.1f ps, %s" $parent_name \
            [llength $nets] $before_score [clock_tune_score $after] [get_property $parent ref_name]]
    }
}

puts [format "Port clock: means %s ps at %s, %d drivers sized, %d buffers added" \
    [join [lmap value [dict values $port_clock_means] {format %.1f $value}] /] [join $clock_tune_corners /] \
    $port_clock_sized $port_clock_added]
