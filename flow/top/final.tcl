# ============================================================================
# final.tcl : top fillers, final netlist and DEF, extraction, checks
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl

read_top_physical
read_top_corners {SS FF}
read_db $build_dir/5_5_eco.odb
set ::clock_tree_built 1
read_mode_constraints func

set block [ord::get_db_block]

# ============================================================================
# Fillers
# ============================================================================

filler_placement $filler_cells
global_connect
check_placement -verbose

# ============================================================================
# Layout checks
# ============================================================================

# The router's checker runs again on the filled rows, so a filler that
# breaks a rule shows here. The count is taken from its marker file.
router_markers $build_dir/reports/6_final_drc.rpt
set markers [open $build_dir/reports/6_final_drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
set wiring_faults [wiring_faults]
set antenna_nets [check_antennas -report_file $build_dir/reports/6_final_antenna.rpt]

# Signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# Supply pins of every cell on a supply net
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set grid_faults 0
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -error_file $build_dir/reports/6_final_grid_$supply.rpt} message]} {
        puts "Grid: $supply $message"
        incr grid_faults
    }
}

# Partitions inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal_macros {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$box xMin] % $grid || [$box yMin] % $grid ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal_macros [$inst getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal_macros "[$inst getName]/[$other getName]"
        }
    }
    lappend macros $inst
}

set report [open $build_dir/reports/6_final_layout.rpt w]
puts $report [format "%-20s %d" router_violations $router_violations]
puts $report [format "%-20s %d" wiring_faults $wiring_faults]
puts $report [format "%-20s %d" antenna_nets $antenna_nets]
puts $report [format "%-20s %d %s" unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]]
puts $report [format "%-20s %d %s" open_supply_pins [llength $open_supply] [lrange $open_supply 0 9]]
puts $report [format "%-20s %d" grid_faults $grid_faults]
puts $report [format "%-20s %d %s" illegal_macros [llength $illegal_macros] $illegal_macros]
close $report

# ============================================================================
# Results
# ============================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
report_design_area

# The layout tool's own extraction is kept for the correlation table. The
# level's SPEF, 6_final.spef, is extracted from the DEF as sign-off does
# (flow/reference_spef.tcl).
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/6_final_flow.spef
read_spef -corner SS $build_dir/6_final_flow.spef
read_spef -corner FF $build_dir/6_final_flow.spef
report_stage_summary 6_final_flow
