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
set port_margin $repair_port_margin
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source flow/top/join.tcl

# ============================================================================
# Port buffers
# ============================================================================

# Sign-off wants a buffer between every input and logic. An input that meets
# only registers or buffers passes, so only the others get one, kept from
# repair, and in the region of the logic that it serves. A register's scan
# multiplexer counts as part of it, and the chains' ports are stitched later.
set port_buffer_master [$db findMaster $port_buffer]
set buffered_ports 0
proc only_registers {iterms} {
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match *_scan_mux [$inst getName]]} continue
        if {![regexp {^(SDFH|DFF|BUF)} [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    if {[llength [lmap pattern $unbuffered_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set cells [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
    if {![llength $cells] || [only_registers $cells]} continue

    set safe [string map {[ _ ] _} $name]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$safe]
    set inner [odb::dbNet_create $block ${safe}_port]
    foreach iterm [$net getITerms] {
        move_pin $iterm $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set groups [lsort -unique [lmap iterm $cells {[$iterm getInst] getGroup}]]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $buffer
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr buffered_ports
    puts "Ports: $name buffered"
}

# An output that a partition pin drives straight gets a buffer at the port
# as well, so that the port's load stays off the partition's pin.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || ![[[[lindex $drivers 0] getInst] getMaster] isBlock]} continue

    set name [$bterm getName]
    set safe [string map {[ _ ] _} $name]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$safe]
    set inner [odb::dbNet_create $block ${safe}_port]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr buffered_ports
    puts "Ports: $name buffered"
}
puts "Ports: $buffered_ports buffered"

# ============================================================================
# Pin rows
# ============================================================================

# Each partition's spine-facing pin row takes about 150 wires within a few
# microns of its edge. The cells that drive them packed up to the row, and
# global routing left M2 a track short there, so global placement holds the
# band beside the row to a lower density. The legalizer takes such a band
# for a hard one, so the bands go before detailed placement.
set pin_row_blockages {}
foreach name [concat $north_row $south_row] {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    if {$name in $north_row} {
        set y2 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {$y2 - $pin_row_band}]
    } else {
        set y1 [expr {[$box yMax] / double($dbu)}]
        set y2 [expr {$y1 + $pin_row_band}]
    }
    lappend pin_row_blockages [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $pin_row_density]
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

# The repair's buffers stand on their nets' Steiner points, and legalizing
# alone piled the scan enable's tree into the west zone's north-east corner
# at nearly full rows, so the placement is spread again with them.
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# ============================================================================
# Detailed placement
# ============================================================================

foreach blockage $pin_row_blockages {
    odb::dbBlockage_destroy $blockage
}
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
