# ============================================================================
# place.tcl : top placement with chains stitched by location
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl

read_physical_views
read_lef $::env(PARTITION_LEF)
read_timing_views SS
read_liberty $::env(PARTITION_LIB_SS)
read_db $build_dir/2_floorplan.odb
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cells that the steps below add join no group, and the placer keeps them
# out of every region, so they crowd the region edges. Each one that stands
# within reach of the region of a cell it drives, or else of the cell that
# drives it, joins that region, and legalization moves it in. Repeaters far
# out on the wires between regions stay where they are.
proc join_regions {} {
    global block dbu join_distance
    set reach [expr {int($join_distance * $dbu)}]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set loads {}
        set drivers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set group [[$other getInst] getGroup]
                if {$group eq "NULL"} continue
                if {$output && [$other isInputSignal]} {
                    lappend loads $group
                } elseif {!$output && [$other isOutputSignal]} {
                    lappend drivers $group
                }
            }
        }
        lassign [$inst getLocation] x y
        foreach group [concat $loads $drivers] {
            foreach box [[$group getRegion] getBoundaries] {
                if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach &&
                    $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    puts "Region: $joined added cells joined a region"
}

# ============================================================================
# First global placement
# ============================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ============================================================================
# Scan chains by location
# ============================================================================

# Stitching touches no functional net, so the timing-driven placement
# stands and only the new scan-out buffers are left for the legalizer.
source flow/top/scan_stitch.tcl
join_regions

# ============================================================================
# Electrical repair
# ============================================================================

# The functional constraints hold the scan enable by case analysis, and a
# held net keeps all its loads, so it is released for this repair to get
# its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
join_regions

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement -max_displacement $detail_max_displacement

# ============================================================================
# Timing repair with ideal clocks
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_regions
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 3_place
