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
proc repair_hold_in_two_passes {delay_options options} {
    global hold_delay_cells
    set delay_cells [get_lib_cells $hold_delay_cells]
    set buffers [get_lib_cells BUFx*]
    set before [hold_delay_cell_count]

    unset_dont_use $delay_cells
    set_dont_use $buffers
    repair_timing -hold {*}[dict merge $options $delay_options]
    unset_dont_use $buffers
    set_dont_use $delay_cells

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
    set path [lindex [find_timing_paths -through $pins -path_delay max] 0]
    if {$path eq ""} {
        return none
    }
    format %.1f [sta::time_sta_ui [$path slack]]
}
