# ============================================================================
# pins.tcl : top pins on the four die edges
# ============================================================================

# Expands names of the form base[first:last] into single bits
proc expand_bits {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend bits "$base\[$bit\]"
            }
        } else {
            lappend bits $name
        }
    }
    return $bits
}

# Signal ports that match any of the patterns, by pattern, then name, then bit
proc ports_matching {patterns} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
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

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_edge_pin {name edge position layer} {
    global die_width die_height
    switch $edge {
        west  { set location [list 0 $position] }
        east  { set location [list $die_width $position] }
        south { set location [list $position 0] }
        north { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Spreads pins evenly over a span of one edge, each on a track
proc spread_pins {names edge low high layer offset pitch} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($high - $low) / $count}]
    if {$step < $pitch} {
        error "pins.tcl: $count pins do not fit between $low and $high um on the $edge edge"
    }
    set index 0
    foreach name $names {
        set position [on_track [expr {$low + ($index + 0.5) * $step}] $offset $pitch]
        place_edge_pin $name $edge $position $layer
        incr index
    }
}

# Sets pins a fixed number of tracks apart, centred on a point
proc centre_pins {names edge centre layer offset pitch tracks} {
    set count [llength $names]
    set step [expr {$tracks * $pitch}]
    set first [on_track [expr {$centre - ($count - 1) * $step / 2.0}] $offset $pitch]
    set index 0
    foreach name $names {
        place_edge_pin $name $edge [expr {$first + $index * $step}] $layer
        incr index
    }
}

set spine_centre [expr {($spine_low + $spine_top) / 2}]
set pin_margin   2.0

# ============================================================================
# West edge
# ============================================================================

spread_pins [ports_matching $west_south_ports] west $pin_margin [expr {$spine_low - $pin_margin}] \
    $side_pin_layer $side_pin_offset $side_pin_pitch

# Clocks sit at the middle of the spine, where the trunks start.
centre_pins [ports_matching $west_clock_ports] west $spine_centre \
    $side_pin_layer $side_pin_offset $side_pin_pitch 50
spread_pins [ports_matching $west_spine_ports] west [expr {$spine_low + $pin_margin}] \
    [expr {$spine_centre - $pin_margin}] $side_pin_layer $side_pin_offset $side_pin_pitch

# Only the top's own chains leave on the west edge.
set top_chain_pins {}
for {set chain $top_chain_first} {$chain < $top_chain_first + $top_chain_count} {incr chain} {
    lappend top_chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_north_pins [concat [ports_matching $west_north_ports] $top_chain_pins]
spread_pins $west_north_pins west [expr {$spine_top + $pin_margin}] [expr {$die_height - $pin_margin}] \
    $side_pin_layer $side_pin_offset $side_pin_pitch

# ============================================================================
# East edge
# ============================================================================

# Host output stands around the spine, beside the unloader.
spread_pins [ports_matching $east_ports] east [expr {$spine_low - 40}] [expr {$spine_top + 40}] \
    $side_pin_layer $side_pin_offset $side_pin_pitch

# ============================================================================
# Pass-through, south in and north out over each inner channel
# ============================================================================

# Input and output of one bit share a track, so each bit runs straight.
set group 0
foreach names $through_groups span $channels {
    set bits [expand_bits $names]
    set inputs  [lsearch -all -inline -glob $bits fw_in_*]
    set outputs [lsearch -all -inline -glob $bits fw_out_*]
    set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    set width  [expr {[llength $inputs] * $through_pin_step * $edge_pin_pitch}]
    if {$width > [lindex $span 1] - [lindex $span 0]} {
        error "pins.tcl: group $group needs $width um, wider than its channel"
    }
    centre_pins $inputs  south $centre $edge_pin_layer $edge_pin_offset $edge_pin_pitch $through_pin_step
    centre_pins $outputs north $centre $edge_pin_layer $edge_pin_offset $edge_pin_pitch $through_pin_step
    incr group
}

# ============================================================================
# Partition chains, straight out from each partition's outer edge
# ============================================================================

set index 0
foreach inst $partitions {
    set core [string range [$inst getName] [string length u_core] end]
    set edge [expr {[$inst getOrient] eq $north_orientation ? "north" : "south"}]
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
        foreach port {scan_in scan_out} {
            set iterm [$inst findITerm "$port\[$chain\]"]
            set box [$iterm getBBox]
            set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
            place_edge_pin "$port\[[expr {$partition_chains * $core + $chain}]\]" $edge \
                [on_track $x $edge_pin_offset $edge_pin_pitch] $edge_pin_layer
        }
    }
}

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
