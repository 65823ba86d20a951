# ============================================================================
# repair.tcl : timing repair of the ECO's touched paths only
# ============================================================================

set port_margin $repair_port_margin
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set changes [read_changes $input_stage]

# ============================================================================
# Parasitics
# ============================================================================

# The touched nets lost their wires in the patch step and get global routes
# here. On a twelve-level cone of the patch, estimates from those routes
# came within 12 ps of the routed slack, and the placement's were 55 ps
# too kind.
global_route -start_incremental
dict for {name values} [dict get $changes net] {
    [$block findNet $name] clearGuides
}
global_route -end_incremental
estimate_parasitics -global_routing

# Every other net is extracted. The touched ones would be written with no
# wire at all, so they stay out of the file and keep their estimates.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -allow_connection_faults
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        lappend routed_nets [$net getName]
    }
}
write_spef -nets $routed_nets $build_dir/${output_stage}_before.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/${output_stage}_before.spef
}
report_stage_summary ${output_stage}_before

# ============================================================================
# Repair
# ============================================================================

# Only the new cells and the touched nets may change: every start cell and
# every other net is left as it is, the clock tree too.
set untouched_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $changes added [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend untouched_cells $inst
    }
}
set untouched_nets {}
foreach net [$block getNets] {
    if {![dict exists $changes net [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend untouched_nets $net
    }
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The repair's own view of the wires that it adds is kinder than their
# global routes, so each round ends with the new cells legalized, their
# nets routed globally and timed again. Rounds go on while setup improves
# and misses the margin, which untouched paths can hold below it. Only the
# first round buffers for slew and load.
set repair_rounds 3

# The new cones are repaired further than the top's last ECO pass: their
# global routes read them about 10 ps faster than their routed wires, and
# sign-off's extraction read the released top's paths up to 10 ps slower
# than the flow's.
set patch_setup_margin 25

set previous_slack {}
for {set round 1} {$round <= $repair_rounds} {incr round} {
    global_route -start_incremental
    if {$round == 1} {
        unset_case_analysis [get_ports scan_en]
        repair_design
        set_case_analysis 0 [get_ports scan_en]
    }
    repair_timing -setup -setup_margin $patch_setup_margin -skip_buffer_removal -skip_last_gasp -skip_cell_moves
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -end_incremental

    estimate_parasitics -global_routing
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/${output_stage}_before.spef
    }
    report_stage_summary ${output_stage}_round$round
    set setup_slack [worst_slack -max]
    if {[worst_slack -min] >= 0 && ($setup_slack >= $patch_setup_margin ||
                                    ($previous_slack ne "" && $setup_slack <= $previous_slack))} break
    set previous_slack $setup_slack
}

foreach inst $untouched_cells {
    $inst setDoNotTouch 0
}
foreach net $untouched_nets {
    $net setDoNotTouch 0
}

# Repair cells join the patch's, and their nets are routed too.
set repair_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] ne [[$inst getMaster] getName]} {
            incr resized_cells
        }
        continue
    }
    dict set changes added $name repair
    incr repair_cells
    foreach net [signal_nets $inst] {
        dict set changes net [$net getName] {}
    }
}
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
        error "eco.tcl: repair removed $name"
    }
}
puts "ECO: repair added $repair_cells cells and resized $resized_cells new cells"

check_placement -verbose
lassign [start_cell_changes $changes] moved resized
puts "ECO: [llength $moved] start cells moved, [llength $resized] resized"
if {[llength $moved] || [llength $resized]} {
    error "eco.tcl: start cells changed in repair: [lrange [concat $moved $resized] 0 9]"
}

report_stage_summary $output_stage

write_changes $build_dir/$output_stage $changes
save_stage $output_stage
