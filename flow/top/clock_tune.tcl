# ============================================================================
# clock_tune.tcl : clock arrivals and buffer sizes at chosen clock pins
# ============================================================================

# Rising-edge arrival, midway between early and late, and rising slew
proc clock_tune_arrival {pin corner} {
    global clock_tune_clock
    set head "([get_name [get_clocks $clock_tune_clock]] ^) r "
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock tune: no arrival at [get_full_name $pin] at $corner"
    }
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    if {![regexp {\^ [-\d.]+:([-\d.]+)} $text -> slew]} {
        error "clock tune: no slew at [get_full_name $pin] at $corner"
    }
    list [expr {($early + $late) / 2}] $slew
}

# Mean arrival of the top's registers at each corner, blocks left out, as
# the port budgets count it
proc clock_tune_register_means {} {
    global clock_tune_clock clock_tune_corners
    set pins [lmap pin [all_registers -rise_clock $clock_tune_clock -edge_triggered -clock_pins] {
        expr {[get_property [$pin instance] is_macro] ? [continue] : $pin}
    }]
    set means {}
    foreach corner $clock_tune_corners {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [lindex [clock_tune_arrival $pin $corner] 0]}]
        }
        dict set means $corner [expr {$total / [llength $pins]}]
    }
    return $means
}

proc clock_tune_score {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

proc clock_tune_format {offsets} {
    join [lmap offset $offsets {format %+.1f $offset}] /
}

# Gives inst the size at which the offsets from the command measure are
# least at their largest, with the slew that it returns within the limit.
# The present size stays a choice whatever its slew.
proc clock_tune_size {measure inst} {
    global clock_tune_cells clock_tune_max_slew
    set best_cell [get_property $inst ref_name]
    lassign [{*}$measure] offsets
    set best_score [clock_tune_score $offsets]
    foreach cell $clock_tune_cells {
        if {$cell eq $best_cell} continue
        replace_cell $inst $cell
        lassign [{*}$measure] offsets slew
        if {$slew > $clock_tune_max_slew} continue
        set score [clock_tune_score $offsets]
        if {$score < $best_score} {
            set best_score $score
            set best_cell $cell
        }
    }
    replace_cell $inst $best_cell
    return $best_score
}

# The buffer that drives a net, and its location in microns
proc clock_tune_driver {net} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    set inst [[lindex $drivers 0] instance]
    if {![string match BUF* [get_property $inst ref_name]]} {
        return ""
    }
    return $inst
}

proc clock_tune_location {inst} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lmap value [[$block findInst [get_full_name $inst]] getLocation] {expr {double($value) / $dbu}}
}
