# ============================================================================
# hold_repair.tcl : hold repair with delay cells, then buffers
# ============================================================================

# The kit's hold delay cells, barred everywhere else with the thin cells.
# Only the regular Vt is taken: it gives the most delay per area and adds
# nothing to the SLVT share.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# A delay cell is slow at the slow corner (HB4xp67 about 140 ps into a
# macro pin against 45 ps for BUFx2), so the first pass allows the delay
# cells alone, with buffers barred, under a setup margin that only paths
# with room can meet. The second pass repairs what is left with buffers, as
# before. Each pass takes the options given for the second (-hold_margin,
# -setup_margin), and the first pass's own options override them.
# The repair pads an end that misses hold whatever setup is left, so the
# margin can't keep a delay cell off a path with less setup than one adds.
# Nets matching kept_nets, and the hold cells on them, are therefore
# dont_touch in the first pass only, and their paths are padded in the
# buffers' finer steps.
proc repair_hold_in_two_passes {delay_options options {kept_nets {}}} {
    global hold_delay_cells
    set delay_cells [get_lib_cells $hold_delay_cells]
    set buffers [get_lib_cells BUFx*]
    set before [hold_delay_cell_count]
    lassign [hold_kept_objects $kept_nets] kept kept_cells
    foreach object [concat $kept $kept_cells] {
        $object setDoNotTouch 1
    }
    if {[llength $kept_nets]} {
        puts "Hold: [llength $kept] nets and [llength $kept_cells] hold cells kept from the delay cells"
    }

    unset_dont_use $delay_cells
    set_dont_use $buffers
    repair_timing -hold {*}[dict merge $options $delay_options]
    unset_dont_use $buffers
    set_dont_use $delay_cells
    foreach object [concat $kept $kept_cells] {
        $object setDoNotTouch 0
    }

    set added [expr {[hold_delay_cell_count] - $before}]
    set slack [hold_delay_cell_setup_slack]
    puts [format "Hold: %d delay cells added, worst setup slack through a delay cell %s ps" $added $slack]

    repair_timing -hold {*}$options
}

proc hold_delay_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Worst setup slack of the paths through any delay cell
proc hold_delay_cell_setup_slack {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} {
            lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/Y]
        }
    }
    if {![llength $pins]} {
        return none
    }
    set path [lindex [find_timing_paths -through $pins -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
        return none
    }
    format %.1f [sta::time_sta_ui [$path slack]]
}

# Nets matching the patterns, with the buffers that earlier stages chained
# onto them (port, repair and hold buffers) and their nets. A port net that
# setup repair had buffered otherwise lost its protection behind the new
# buffer, and took an HB4xp67 at the top's host_ready. The buffers are kept
# too, as the repair otherwise sized three of them into HB1xp67. Objects
# already dont_touch are left out, so that the first pass gives back only
# what it took.
proc hold_kept_objects {patterns} {
    if {![llength $patterns]} {
        return {{} {}}
    }
    set queue {}
    foreach net [[ord::get_db_block] getNets] {
        foreach pattern $patterns {
            if {[string match $pattern [$net getName]]} {
                lappend queue $net
                break
            }
        }
    }

    set seen  [dict create]
    set kept  [dict create]
    set cells [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {![$net isDoNotTouch]} {
            dict set kept [$net getName] $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            if {![$inst isDoNotTouch]} {
                dict set cells [$inst getName] $inst
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
                    lappend queue $next
                }
            }
        }
    }
    list [dict values $kept] [dict values $cells]
}
