# ============================================================================
# pins.tcl : spine-edge signal pins and outer-edge scan pins
# ============================================================================

set track_pitch  0.048
set track_offset 0.012
set die_low      [expr {double([[$block getDieArea] yMin]) / $dbu}]
set die_top      [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Ports of the block whose names match any of the patterns, buses in bit order
proc ports_matching {patterns} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                regexp {^([^\[]*)(\[(\d+)\])?$} $name -> base - bit
                if {$bit eq ""} { set bit 0 }
                lappend found [list [lsearch $patterns $pattern] $base $bit $name]
                break
            }
        }
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $found]]] {lindex $entry 3}
}

# Spreads pins evenly over an edge span, each on an M5 track
proc spread_pins {names left right edge_y} {
    global pin_layer track_pitch track_offset
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($right - $left) / $count}]
    set index 0
    foreach name $names {
        set x [expr {$left + ($index + 0.5) * $step}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $edge_y] -force_to_die_boundary
        incr index
    }
}

# ============================================================================
# Spine edge (south)
# ============================================================================

# The decision macros stand in the south-west corner, so the pins start east
# of their halo. Outputs read from the decision macros take the west half,
# inputs bound for the channel macros the east half, and the clock pin sits
# at the middle, where the top's trunk arrives.
set spine_left  [expr {$core_left + [lindex [lsort -real [lmap inst $decision_macros {
    expr {double([[$inst getBBox] xMax]) / $dbu}}]] end] + $macro_halo_x + $pin_edge_margin}]
set spine_right [expr {$core_right - $pin_edge_margin}]
set spine_mid   [expr {($core_left + $core_right) / 2}]

set west_pins [ports_matching {st_valid st_addr* st_data* sts_* mbist_done mbist_fail*}]
set east_pins [ports_matching {ctl_* mbist_start rst_n core_id* test_mode scan_en bc_valid bc_kind* bc_addr* bc_data*}]

spread_pins $west_pins $spine_left [expr {$spine_mid - $clock_pin_gap}] $die_low
place_pin -pin_name core_clk -layer $pin_layer -force_to_die_boundary \
    -location [list [expr {$track_offset + round(($spine_mid - $track_offset) / $track_pitch) * $track_pitch}] $die_low]
spread_pins $east_pins [expr {$spine_mid + $clock_pin_gap}] $spine_right $die_low

# ============================================================================
# Outer edge (north)
# ============================================================================

# Chains leave on the outer edge, between the west column and the channel
# of the first north-edge macro, in pairs of input and output.
set scan_pins {}
foreach input [ports_matching {scan_in*}] output [ports_matching {scan_out*}] {
    lappend scan_pins $input $output
}
spread_pins $scan_pins [expr {$core_left + $pin_edge_margin}] \
    [expr {$north_free_right - $pin_edge_margin}] $die_top

# ============================================================================
# Every port placed
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports left without a pin: $unplaced"
}
