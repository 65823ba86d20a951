# ============================================================================
# check.tcl : placed partition against its floorplan and scan targets
# ============================================================================

source flow/common.tcl
source flow/settings/$level.floorplan.tcl
source flow/settings/$level.place.tcl

set stage $::env(STAGE)

read_physical_views
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set failures 0

proc result {name ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-14s %s" $name $text]
    } else {
        puts [format "FAIL  %-14s %s" $name $text]
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Utilization
# ============================================================================

# Cells, taps and macros over the core. Placement is held within four
# points of the routed target, since the tree and hold repair still add.
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.04}] \
    [format "%.1f%% of %.1f x %.1f um, target %.0f%%" [expr {$utilization * 100}] \
        [microns [$core dx]] [microns [$core dy]] [expr {$target_utilization * 100}]]

# ============================================================================
# Macros: orientation, edges and keep-outs
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set west 0
set east 0
set north 0
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set edge_gap 0.1
    set at_west  [expr {[microns [$box xMin]] - [microns [$core xMin]] < $edge_gap}]
    set at_east  [expr {[microns [$core xMax]] - [microns [$box xMax]] < $edge_gap}]
    set at_north [expr {[microns [$core yMax]] - [microns [$box yMax]] < $edge_gap}]
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        if {$at_west && $orient eq "MY"} { incr west } else { lappend wrong [$inst getName] }
    } elseif {$orient ne "R0"} {
        lappend wrong [$inst getName]
    } elseif {$at_east} {
        incr east
    } elseif {$at_north} {
        incr north
    } else {
        lappend wrong [$inst getName]
    }
}
result macros [expr {$west == 3 && $east == 4 && $north == 2 && ![llength $wrong]}] \
    "$west west in MY, $east east and $north north in R0 [join $wrong]"

# No standard cell within a macro's halo
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $macro_halo_x * $dbu && [$box xMin] < [$keep xMax] + $macro_halo_x * $dbu &&
            [$box yMax] > [$keep yMin] - $macro_halo_y * $dbu && [$box yMin] < [$keep yMax] + $macro_halo_y * $dbu} {
            incr crowded
            break
        }
    }
}
result keep-outs [expr {$crowded == 0}] "$crowded cells inside a macro halo"

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[string match scan_in* $name] || [string match scan_out* $name]} {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
    } else {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$on_edge || $layer ne $pin_layer} {
        lappend misplaced $name
    }
}
set supply_layers [lsort -unique $supply_layers]
result pin-sides [expr {![llength $misplaced]}] \
    "signal pins south, scan pins north, on $pin_layer [lrange $misplaced 0 9]"
result supply-pins [expr {$supply_layers eq "M6"}] "supply pins on $supply_layers"

# ============================================================================
# Routing layers
# ============================================================================

set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
set m6_level   [[$tech findLayer M6] getRoutingLevel]
result layers [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= $m6_level &&
                     [[$tech findLayer $top_clock] getRoutingLevel] <= $m6_level}] \
    "signals $signal_layers, clock $clock_layers"

# ============================================================================
# Scan chains, traced through the netlist
# ============================================================================

# Every flop must be reached exactly once by walking each chain from its
# input port through scan inputs and QN outputs to its output buffer.
proc scan_input_of {inst} {
    global block
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        return [$inst findITerm SI]
    }
    if {[string match DFFASRHQN* $master_name]} {
        return [[$block findInst [$inst getName]_scan_mux] findITerm B1]
    }
    return "NULL"
}

set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|DFFASRHQN)} $master_name]} {
        lappend flops [$inst getName]
    }
}

# Buffers and inverters that repair put on a chain are walked through; any
# other load of a net is functional.
proc chain_successors {net depth} {
    global block
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin  [[$iterm getMTerm] getName]
        if {[string match scan_out_buf_* $name]} {
            lappend found END
        } elseif {$pin eq "SI"} {
            lappend found $inst
        } elseif {[string match *_scan_mux $name] && $pin eq "B1"} {
            lappend found [$block findInst [string range $name 0 end-9]]
        } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[chain_successors $out [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set reached [dict create]
set longest 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {1} {
        set next [chain_successors $net 8]
        if {$next eq "END"} break
        if {[llength $next] != 1 || [dict exists $reached [[lindex $next 0] getName]]} {
            lappend broken $chain
            break
        }
        set next [lindex $next 0]
        dict set reached [$next getName] $chain
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set longest [expr {max($longest, $length)}]
}
set unchained [expr {[llength $flops] - [dict size $reached]}]
result chains [expr {![llength $broken] && $unchained == 0 && $longest <= $scan_chain_limit}] \
    "$scan_chains chains, longest $longest of at most $scan_chain_limit, $unchained flops off any chain, broken: [join $broken]"

if {$failures} {
    puts "CHECK FAIL ($failures)"
    exit 1
}
puts "CHECK PASS"
