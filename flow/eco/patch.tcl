# ============================================================================
# patch.tcl : ECO patch, placement of its cells and their scan chains
# ============================================================================

read_mode_constraints func

# ============================================================================
# Release as it stands
# ============================================================================

foreach corner {SS FF} {
    read_spef -corner $corner $input_stage.spef
}
report_stage_summary 5_1_release

set changes [dict create start {} added {} removed {} net {} count {}]
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
        continue
    }
    dict set changes start [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# ============================================================================
# Fill out, start cells locked
# ============================================================================

remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        error "eco.tcl: fill cell [$inst getName] is still placed"
    }
}
dict set changes count fill_removed $fill_count
puts "ECO: $fill_count fill cells removed"

foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}

# ============================================================================
# Patch
# ============================================================================

source $::env(ECO_EDITS)

foreach name $::eco_added_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco.tcl: added cell $name is not in the design"
    }
    dict set changes added $name patch
    foreach net [signal_nets $inst] {
        dict set changes net [$net getName] {}
    }
}
foreach name $::eco_removed_insts {
    if {![dict exists $changes start $name] || [$block findInst $name] ne "NULL"} {
        error "eco.tcl: removed cell $name was no start cell or is still there"
    }
    dict set changes removed $name {}
}
foreach name $::eco_touched_nets {
    if {[$block findNet $name] eq "NULL"} {
        error "eco.tcl: touched net $name is not in the design"
    }
    dict set changes net $name {}
}
puts "ECO: patch adds [llength $::eco_added_insts] cells, removes [llength $::eco_removed_insts],\
    touches [llength $::eco_touched_nets] nets"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the pins that it shares nets with,
# counting new cells once they are placed. Wide nets (clocks, resets, scan
# enables) would pull every cell to the middle of the die, so they count
# only for a cell that has no other neighbour.
proc pin_centre {inst fanout_limit} {
    set x 0.0
    set y 0.0
    set count 0
    foreach net [signal_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout_limit} continue
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found pin_x pin_y
            if {!$found} continue
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

set pending [lmap name $::eco_added_insts {$block findInst $name}]
set targets [dict create]
set fanout_limit $join_fanout_limit
while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
        set centre [pin_centre $inst $fanout_limit]
        if {$centre eq ""} {
            lappend waiting $inst
            continue
        }
        lassign $centre x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set targets [$inst getName] $centre
    }
    if {[llength $waiting] == [llength $pending]} {
        if {$fanout_limit < 1e9} {
            set fanout_limit 1e9
            continue
        }
        error "eco.tcl: no placed neighbour for [join [lmap inst $waiting {$inst getName}] {, }]"
    }
    set pending $waiting
}

global_connect
detailed_placement
check_placement -verbose

set report [open $build_dir/reports/${output_stage}_cells.rpt w]
set largest 0.0
foreach name $::eco_added_insts {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [dict get $targets $name] target_x target_y
    set distance [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
    set largest [expr {max($largest, $distance)}]
    puts $report [format "%-60s %-24s %9.3f %9.3f %7.2f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
}
close $report
puts [format "ECO: %d new cells placed, at most %.2f um from the centre of their pins" \
    [llength $::eco_added_insts] $largest]

lassign [start_cell_changes $changes] moved resized
puts "ECO: [llength $moved] start cells moved, [llength $resized] resized"
if {[llength $moved] || [llength $resized]} {
    error "eco.tcl: start cells changed in placement: [lrange [concat $moved $resized] 0 9]"
}

# ============================================================================
# Clock of every clock net
# ============================================================================

# Walked forward from each clock's source port through the tree's buffers,
# inverters and clock gates
set clock_of [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $clock_of [$net getName]]} continue
            dict set clock_of [$net getName] $clock_name
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
                foreach output_term [$inst getITerms] {
                    if {[$output_term isOutputSignal] && [$output_term getNet] ne "NULL"} {
                        lappend nets [$output_term getNet]
                    }
                }
            }
        }
    }
}

proc flop_clock {flop} {
    global clock_of
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $clock_of [$net getName]]} {
        error "eco.tcl: [$flop getName] has no clock"
    }
    dict get $clock_of [$net getName]
}

# ============================================================================
# Top chains as stitched
# ============================================================================

# Scan input of every scan flop: SI of a scan flop, or the scan leg of the
# multiplexer in front of a flop with an asynchronous reset
set scan_inputs [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        dict set scan_inputs "[$inst getName]/SI" $inst
    } elseif {[string match DFFASRHQN* $master_name]} {
        set mux [$block findInst [$inst getName]_scan_mux]
        if {$mux ne "NULL"} {
            dict set scan_inputs "[$inst getName]_scan_mux/B1" $inst
        }
    }
}
foreach entry $::eco_scan_cells {
    lassign $entry flop_name scan_name scan_pin
    dict set scan_inputs "$scan_name/$scan_pin" [$block findInst $flop_name]
}

# Scan inputs and ports that a net reaches through buffers. Hold buffers
# sit inside the chains, and repair buffers split some flops' outputs.
proc chain_loads {net} {
    global scan_inputs
    set ports {}
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set key "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $scan_inputs $key]} {
                lappend loads $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    list $ports $loads
}

# Each chain as a list of {flop scan_input}, from its scan input port
set chains [dict create]
for {set chain $top_chain_first} {$chain < $top_chain_first + $top_chain_count} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set cells {}
    while 1 {
        lassign [chain_loads $net] ports scan_loads
        if {[llength $scan_loads] > 1} {
            error "eco.tcl: chain $chain forks after [llength $cells] cells"
        }
        if {[llength $scan_loads] == 0} {
            if {"scan_out\[$chain\]" ni $ports} {
                error "eco.tcl: chain $chain ends after [llength $cells] cells without its scan output"
            }
            break
        }
        set scan_input [lindex $scan_loads 0]
        set flop [dict get $scan_inputs "[[$scan_input getInst] getName]/[[$scan_input getMTerm] getName]"]
        lappend cells [list $flop $scan_input]
        if {[llength $cells] > $scan_chain_limit} {
            error "eco.tcl: chain $chain holds more than $scan_chain_limit cells"
        }
        set net [[$flop findITerm QN] getNet]
    }
    set clocks [lsort -unique [lmap cell $cells {flop_clock [lindex $cell 0]}]]
    if {[llength $clocks] != 1} {
        error "eco.tcl: chain $chain mixes clocks $clocks"
    }
    dict set chains $chain [list $clocks $cells]
}

# ============================================================================
# New flops into the chains of their own clocks
# ============================================================================

proc cell_distance {first second} {
    set first_box [$first getBBox]
    set second_box [$second getBBox]
    expr {abs([$first_box xMin] + [$first_box xMax] - [$second_box xMin] - [$second_box xMax]) / 2 +
          abs([$first_box yMin] + [$first_box yMax] - [$second_box yMin] - [$second_box yMax]) / 2}
}

# A new flop goes between the two neighbours of a chain of its clock where
# it adds the least wire, which is in the nearest such chain with room.
foreach entry $::eco_scan_cells {
    lassign $entry flop_name scan_name scan_pin clock_net
    set flop [$block findInst $flop_name]
    set scan_input [[$block findInst $scan_name] findITerm $scan_pin]
    if {[$scan_input getNet] ne "NULL"} {
        error "eco.tcl: scan input $scan_name/$scan_pin of $flop_name is already connected"
    }
    set clock [flop_clock $flop]
    if {$clock_net ne $clock && $clock_net ne [[[$flop findITerm CLK] getNet] getName]} {
        error "eco.tcl: $flop_name is listed on $clock_net but clocked by $clock"
    }

    set best {}
    set best_cost {}
    dict for {chain chain_entry} $chains {
        lassign $chain_entry chain_clock cells
        if {$chain_clock ne $clock || [llength $cells] >= $scan_chain_limit} continue
        for {set index 1} {$index < [llength $cells]} {incr index} {
            set before [lindex $cells [expr {$index - 1}] 0]
            set after  [lindex $cells $index 0]
            set cost [expr {[cell_distance $before $flop] + [cell_distance $flop $after] -
                            [cell_distance $before $after]}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $chain $index]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "eco.tcl: no chain of $clock has room for $flop_name"
    }

    # The flop takes the scan net of the cell after it, and that cell takes
    # the flop's output.
    lassign $best chain index
    lassign [dict get $chains $chain] chain_clock cells
    lassign [lindex $cells $index] after after_input
    set scan_net [$after_input getNet]
    $after_input disconnect
    $scan_input connect $scan_net
    set flop_output [$flop findITerm QN]
    set output_net [$flop_output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${flop_name}_scan_q]
        $flop_output connect $output_net
    }
    $after_input connect $output_net
    dict set changes net [$scan_net getName] {}
    dict set changes net [$output_net getName] {}

    set cells [linsert $cells $index [list $flop $scan_input]]
    dict set chains $chain [list $chain_clock $cells]
    puts [format "Scan: %s on %s into chain %d between %s and %s, %d cells, %.1f um more wire" \
        $flop_name $clock $chain [[lindex $cells [expr {$index - 1}] 0] getName] [$after getName] \
        [llength $cells] [expr {double($best_cost) / $dbu}]]
}

set report [open $build_dir/reports/scan_chains.txt w]
dict for {chain entry} $chains {
    lassign $entry chain_clock cells
    set position 0
    foreach cell $cells {
        puts $report [format "%d %s %d %s" $chain $chain_clock $position [[lindex $cell 0] getName]]
        incr position
    }
}
close $report

# ============================================================================
# Old wires of the touched nets
# ============================================================================

# Their pins changed, so their wires go now, and the extraction of the next
# step estimates them from the placement.
dict for {name values} [dict get $changes net] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size [dict get $changes net]] nets to route again"

write_changes $build_dir/$output_stage $changes
save_stage $output_stage
