# ============================================================================
# macros.tcl : partition macro columns along the outer edges
# ============================================================================

set core       [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]
set core_low   [expr {double([$core yMin]) / $dbu}]

# Macro pins lie on M4 tracks only when the macro's origin does, so every
# position is snapped to the track pitch, inward from the core edge.
set m4_pitch 0.048
proc on_track {value direction} {
    global m4_pitch
    set steps [expr {$value / $m4_pitch}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    expr {$steps * $m4_pitch}
}

# Sort key: bank number, then name, so hard and weak words of one bank sit
# next to each other.
proc macro_key {inst} {
    set name [$inst getName]
    regexp {(\d+)[^0-9]*$} $name -> bank
    return [format "%03d %s" $bank $name]
}

# ============================================================================
# Find the macros
# ============================================================================

set decision_macros {}
set channel_macros  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match fakeregfile* [$master getName]]} {
        lappend decision_macros [list [macro_key $inst] $inst]
    } else {
        lappend channel_macros [list [macro_key $inst] $inst]
    }
}
set decision_macros [lmap entry [lsort -index 0 $decision_macros] {lindex $entry 1}]
set channel_macros  [lmap entry [lsort -index 0 $channel_macros]  {lindex $entry 1}]
puts "Macros: [llength $decision_macros] decision, [llength $channel_macros] channel"

# ============================================================================
# Decision macros: west column, mirrored so the pins face east
# ============================================================================

set y [on_track $core_low up]
set decision_x [on_track $core_left up]
foreach inst $decision_macros {
    place_macro -macro_name [$inst getName] -location [list $decision_x $y] -orientation MY -exact
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu}]
}

# ============================================================================
# Channel macros: four in the east column, the rest along the north edge
# ============================================================================

# The east column stands flush with the north-east corner, so the corner by
# the spine stays free for port logic. Its pins face west.
set east_column [lrange $channel_macros 0 3]
set north_row   [lrange $channel_macros 4 end]

set macro_width  [expr {double([[[lindex $channel_macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $channel_macros 0] getMaster] getHeight]) / $dbu}]
set east_x [on_track [expr {$core_right - $macro_width}] down]
set column_height [expr {[llength $east_column] * $macro_height + ([llength $east_column] - 1) * $macro_stack_gap}]
set y [on_track [expr {$core_top - $column_height}] down]
foreach inst $east_column {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
    set y [expr {$y + $macro_height + $macro_stack_gap}]
}

# North-edge macros keep their pins on the west side, so each has a pin
# channel to its west, the first one also clear of the east column's pins.
set x [expr {$east_x - $pin_channel}]
set north_y [on_track [expr {$core_top - $macro_height}] down]
set channel_blocks {}
foreach inst $north_row {
    set x [on_track [expr {$x - $macro_width}] down]
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    lappend channel_blocks [list [expr {$x + $macro_width}] [expr {$x + $macro_width + $pin_channel}]]
    set x [expr {$x - $pin_channel}]
}
set north_free_right $x

# Enclosed channels between north-edge macros carry wires only
foreach span $channel_blocks {
    create_blockage -region [list [lindex $span 0] $north_y [lindex $span 1] $core_top]
}

foreach inst [concat $decision_macros $channel_macros] {
    $inst setPlacementStatus FIRM
}
