# ============================================================================
# eco.tcl : last setup and hold repair on the routed top
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl

# Three passes. The first repairs setup and hold with both corners loaded.
# With two corners the port budgets count from another reference register
# than in a session of one, 5 ps apart, so a second pass with the slow
# corner alone repairs setup again. It sees no fast corner, so it keeps
# every buffer, every cell's place and the clock tree, and changes only the
# cells of failing paths. Free to size every cell for area, it resized 1,428
# cells for two endpoints and took the stations' hold at FF below 0. A third
# pass repairs hold again with both corners loaded, after the slow corner's
# changes: without it a station input read -0.3 ps of hold at FF on the
# final extraction (+4.3 ps on this one). A pass with the fast corner alone
# padded the stations past their setup at SS, which it can't see: each
# buffer, legalized 9 um off its flop in the full strip, took about 40 ps.
set pass $::env(ECO_PASS)
switch $pass {
    both {
        set corners {SS FF}
        set input   5_2_route
        set output  5_3_eco
    }
    setup {
        set corners {SS}
        set input   5_3_eco
        set output  5_4_eco
    }
    hold {
        set corners {SS FF}
        set input   5_4_eco
        set output  5_5_eco
    }
    default {
        error "eco: no pass $pass"
    }
}

read_top_physical
read_top_corners $corners
read_partition_insertion $corners
read_db $build_dir/$input.odb
set ::clock_tree_built 1
set port_margin $repair_port_margin
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ============================================================================
# Timing on the extracted wires
# ============================================================================

# Extracted once and read back for each corner: annotated in the session
# with two corners, the slow corner read 90 ps worse than a session of one.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/${output}_before.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/${output}_before.spef
}
report_stage_summary ${output}_before

# The hold pass repairs on its input's extraction made as sign-off makes it.
# On the layout tool's own extraction a station input read +6.7 ps of hold
# at FF, so the pass left it, where the final extraction read -0.3 ps. The
# hold buffers that the pass inserts are timed on estimates until the end.
if {$pass eq "hold"} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/${input}_reference.spef
    }
    report_stage_summary ${output}_reference
}

# Cells as they stand, so that every net that the repair touches is known.
# The clock steps below run in this scope and set a variable named before,
# which took every net of the top back to the router, clock tree included.
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
if {$pass eq "both"} {
    set clock_tune_insert 0
    source flow/top/partition_clock.tcl

    # The port registers are measured on the reference extraction of the
    # routed DEF, which sign-off's mean follows, and the repairs go on with
    # this session's extraction. Sizing leaves every net's wires in place.
    foreach corner $corners {
        read_spef -corner $corner $build_dir/${input}_reference.spef
    }
    source flow/top/port_clock.tcl
    foreach corner $corners {
        read_spef -corner $corner $build_dir/${output}_before.spef
    }
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin

    # Hold takes buffers alone here. The ends still short lack a few ps,
    # and the smallest delay cell adds about 21 ps at FF and 52 ps at SS,
    # which the repair spends even where setup has no room for it: with
    # delay cells first it took setup at SS from +0.4 to -37 ps.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_case_analysis 0 [get_ports scan_en]
} elseif {$pass eq "setup"} {
    repair_timing -setup -setup_margin $eco_slow_setup_margin -skip_buffer_removal -skip_last_gasp -skip_cell_moves -few_cells
} else {
    # A station's inputs can lie within a buffer's delay of both checks,
    # and the session of two corners reads their setup at SS apart from
    # the reports of one, so the data nets of the registers that the slow
    # pass left short of setup room are kept out of this repair.
    set tight [open $build_dir/reports/5_4_eco_setup_tight.txt]
    set kept {}
    foreach name [split [string trim [read $tight]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name of the slow pass's list"
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    close $tight
    puts "ECO: [llength $kept] register data nets kept for their setup at SS"
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_last_hold_margin -hold_missed_only
    set_case_analysis 0 [get_ports scan_en]
    foreach net $kept {
        $net setDoNotTouch 0
    }
}

# Only new and resized cells are legalized: the others are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The router keeps the old wires of a net whose pins moved, so the nets of
# every new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# ============================================================================
# Detailed route of the touched nets
# ============================================================================

detailed_route -bottom_routing_layer $droute_bottom_layer -top_routing_layer $droute_top_layer \
    -or_seed $droute_seed -output_drc $build_dir/reports/${output}_drc.rpt -verbose 1

set antenna_count [check_antennas -report_file $build_dir/reports/${output}_antenna.rpt]
set wiring_faults [wiring_faults]
puts "Route: $antenna_count antenna nets, $wiring_faults wiring faults"

extract_parasitics
write_spef $build_dir/$output.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/$output.spef
}
report_stage_summary $output
save_stage $output

# Data nets of the registers within a hold buffer's delay of setup at SS,
# for the last pass
if {$pass eq "setup"} {
    set tight [open $build_dir/reports/${output}_setup_tight.txt w]
    set count 0
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_max] < $eco_last_setup_room} {
            puts $tight [get_full_name [get_nets -of_objects $pin]]
            incr count
        }
    }
    close $tight
    puts "ECO: $count register data pins within $eco_last_setup_room ps of setup at SS"
}
