# ============================================================================
# route.tcl : routing of the ECO's touched nets
# ============================================================================

read_mode_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set changes [read_changes $input_stage]

# ============================================================================
# Placement as released
# ============================================================================

# Start cells go back to the status that they had in the release, and the
# new cells are placed like the others.
dict for {name values} [dict get $changes start] {
    if {[dict exists $changes removed $name]} continue
    [$block findInst $name] setPlacementStatus [lindex $values 3]
}
dict for {name values} [dict get $changes added] {
    [$block findInst $name] setPlacementStatus PLACED
}

# ============================================================================
# Global route
# ============================================================================

# The touched nets have had no wires since the patch step, and lose their
# old guides here, so the incremental route takes them up.
global_route -start_incremental
dict for {name values} [dict get $changes net] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco.tcl: touched net $name is gone"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
global_route -end_incremental
puts "ECO: [dict size [dict get $changes net]] nets routed again"

# ============================================================================
# Detailed route
# ============================================================================

# The router may move the wires of neighbouring nets to make way, so the
# wire data of every other net is kept to count the nets that it moved.
proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getData $index]
    }
    return $data
}
set wires [dict create]
foreach net [$block getNets] {
    if {![dict exists $changes net [$net getName]]} {
        dict set wires [$net getName] [wire_data $net]
    }
}

set route_options [list -bottom_routing_layer $droute_bottom_layer -top_routing_layer $droute_top_layer \
    -or_seed $droute_seed -output_drc $build_dir/reports/${output_stage}_drc.rpt -verbose 1]

# A pin beside a new cell can lose its way in, and an incremental route
# then stops on a net that was not touched (DRT-1231 in the open router).
# The nets that the message names and those of the new cells' neighbours
# then lose their wires too, and the route runs once more.
if {[catch {detailed_route {*}$route_options} message]} {
    puts "Route: the route stopped: $message"
    set needed [dict create]
    foreach token [split $message " \t\n'\",:;()"] {
        set net [$block findNet $token]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                set net [[$inst findITerm $pin_name] getNet]
            }
        }
        if {$net ne "NULL"} {
            dict set needed [$net getName] $net
        }
    }
    set site [[lindex [$block getRows] 0] getSite]
    set reach [$site getWidth]
    set new_boxes [lmap name [dict keys [dict get $changes added]] {[$block findInst $name] getBBox}]
    foreach inst [$block getInsts] {
        if {[dict exists $changes added [$inst getName]]} continue
        set box [$inst getBBox]
        foreach new_box $new_boxes {
            if {[$box xMin] <= [$new_box xMax] + $reach && [$new_box xMin] <= [$box xMax] + $reach &&
                [$box yMin] < [$new_box yMax] && [$new_box yMin] < [$box yMax]} {
                foreach net [signal_nets $inst] {
                    dict set needed [$net getName] $net
                }
                break
            }
        }
    }
    set more 0
    dict for {name net} $needed {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $changes net $name]} continue
        incr more
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set changes net $name {}
        dict unset wires $name
    }
    puts "Route: $more more nets routed again"
    detailed_route {*}$route_options
}

set markers [open $build_dir/reports/${output_stage}_drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
set antenna_count [check_antennas -report_file $build_dir/reports/${output_stage}_antenna.rpt]
set wiring_faults [wiring_faults]
puts "Route: $router_violations router violations, $antenna_count antenna nets, $wiring_faults wiring faults"

set moved_nets {}
dict for {name data} $wires {
    if {[wire_data [$block findNet $name]] ne $data} {
        lappend moved_nets $name
    }
}
puts "Route: [llength $moved_nets] other nets moved by the router: [lrange $moved_nets 0 9]"

# ============================================================================
# Changes against the release
# ============================================================================

# Resized and moved count start cells only, and the fill apart.
lassign [start_cell_changes $changes] moved resized
set added [dict values [dict get $changes added]]
set report [open $build_dir/reports/eco_changes.rpt w]
foreach {figure value} [list \
        cells_added        [llength $added] \
        cells_added_patch  [llength [lsearch -all $added patch]] \
        cells_added_repair [llength [lsearch -all $added repair]] \
        cells_removed      [dict size [dict get $changes removed]] \
        cells_resized      [llength $resized] \
        cells_moved        [llength $moved] \
        nets_rerouted      [dict size [dict get $changes net]] \
        nets_moved         [llength $moved_nets] \
        fill_removed       [dict get $changes count fill_removed] \
        router_violations  $router_violations \
        antenna_nets       $antenna_count \
        wiring_faults      $wiring_faults] {
    puts $report [format "%-20s %d" $figure $value]
}
close $report
puts "ECO: [llength $moved] start cells moved, [llength $resized] resized"

write_changes $build_dir/$output_stage $changes
save_stage $output_stage
