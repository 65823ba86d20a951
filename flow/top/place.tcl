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

# Cells that the steps below add join no group, and those that land inside
# a unit's region join it, so legalization keeps them where timing put them.
proc join_regions_by_location {} {
    global block
    set boxes {}
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box group x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "Region: $joined new cells joined by location"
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
join_regions_by_location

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
join_regions_by_location

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement -max_displacement $detail_max_displacement

# ============================================================================
# Timing repair with ideal clocks
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_regions_by_location
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 3_place
