# ============================================================================
# regions.tcl : placement regions for stations and units
# ============================================================================

proc to_dbu {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

# A region whose group takes every instance that matches the patterns
proc make_region {name boxes patterns} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "regions.tcl: no instance matches $patterns"
    }
    puts [format "Region: %-12s %5d cells in %d boxes" $name $count [llength $boxes]]
}

# Spine boxes from low to high, less the channel columns. The columns stay
# free for the middle stations and for repeaters.
proc spine_boxes {low high} {
    global channels spine_low spine_top partition_halo_y
    set y1 [expr {$spine_low + $partition_halo_y}]
    set y2 [expr {$spine_top - $partition_halo_y}]
    set boxes {}
    set start $low
    foreach span $channels {
        lassign $span left right
        if {$right <= $start || $left >= $high} continue
        if {$left > $start} {
            lappend boxes [list $start $y1 $left $y2]
        }
        set start $right
    }
    if {$start < $high} {
        lappend boxes [list $start $y1 $high $y2]
    }
    return $boxes
}

set south_strip [list 0 [expr {$south_y - $partition_halo_y}]]
set north_strip [list [expr {$north_top + $partition_halo_y}] $die_height]
set die_middle  [expr {$die_width / 2}]

# ============================================================================
# Pass-through stations
# ============================================================================

# Station 1 at the foot of its channel, station 2 where the channel crosses
# the spine and station 3 at its head, so the bus runs straight north.
set group 0
foreach span $channels {
    lassign $span left right
    set centre [expr {($left + $right) / 2}]
    set strip_left  [expr {$centre - $station_strip_half}]
    set strip_right [expr {$centre + $station_strip_half}]
    make_region fw_s1_g$group [list [list $strip_left [lindex $south_strip 0] $strip_right [lindex $south_strip 1]]] \
        [list [format $station_pattern 1 $group]]
    set band_low  [expr {$spine_centre - $station_spine_half}]
    set band_high [expr {$spine_centre + $station_spine_half}]
    make_region fw_s2_g$group [list [list $left $band_low $right $band_high]] \
        [list [format $station_pattern 2 $group]]
    make_region fw_s3_g$group [list [list $strip_left [lindex $north_strip 0] $strip_right [lindex $north_strip 1]]] \
        [list [format $station_pattern 3 $group]]
    incr group
}

# ============================================================================
# End zones and spine
# ============================================================================

set west_crossing [expr {([lindex $channels 0 0] + [lindex $channels 0 1]) / 2}]
set east_crossing [expr {([lindex $channels end 0] + [lindex $channels end 1]) / 2}]

# Spine tiles from west to east, each with its own gap
set west_end   [expr {$west_x + $end_zone_reach}]
set east_end   [expr {$east_x - $end_zone_reach}]
set hub_left   [expr {$die_middle - $hub_half_width}]
set hub_right  [expr {$die_middle + $hub_half_width}]
set west_hop_left  [expr {$west_crossing - $hop_half_width}]
set west_hop_right [expr {$west_crossing + $hop_half_width}]
set east_hop_left  [expr {$east_crossing - $hop_half_width}]
set east_hop_right [expr {$east_crossing + $hop_half_width}]
set position_spans [list \
    [list [expr {$west_end + $region_gap}] [expr {$west_hop_left - $region_gap}]] \
    [list [expr {$west_hop_right + $region_gap}] [expr {$hub_left - $region_gap}]] \
    [list [expr {$hub_right + $region_gap}] [expr {$east_hop_left - $region_gap}]] \
    [list [expr {$east_hop_right + $region_gap}] [expr {$east_end - $region_gap}]]]

# The end zones run the full die height and reach into the spine.
make_region west_zone [concat [list [list 0 0 [expr {$west_x - $partition_halo_x}] $die_height]] \
    [spine_boxes $west_x $west_end]] $west_units
make_region east_zone [concat [list [list [expr {$east_x + $partition_halo_x}] 0 $die_width $die_height]] \
    [spine_boxes $east_end $east_x]] $east_units

make_region hub [spine_boxes $hub_left $hub_right] $hub_units
make_region west_hops [spine_boxes $west_hop_left $west_hop_right] $west_hop_units
make_region east_hops [spine_boxes $east_hop_left $east_hop_right] $east_hop_units

# Position p serves the partitions above and below it, cores p and p+4.
for {set position 0} {$position < 4} {incr position} {
    set patterns [lmap pattern $position_units {format $pattern $position [expr {$position + 4}]}]
    if {[dict exists $position_extra $position]} {
        lappend patterns {*}[dict get $position_extra $position]
    }
    make_region position$position [spine_boxes {*}[lindex $position_spans $position]] $patterns
}

# ============================================================================
# No two regions overlap
# ============================================================================

set all_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend all_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach first $all_boxes {
    foreach second $all_boxes {
        if {[lindex $first 0] ne [lindex $second 0]} {
            lassign $first name1 ax1 ay1 ax2 ay2
            lassign $second name2 bx1 by1 bx2 by2
            if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
                error "regions.tcl: regions $name1 and $name2 overlap"
            }
        }
    }
}

# ============================================================================
# Logic joins the units it serves
# ============================================================================

# Only registers keep their unit's name, so the logic in front of each
# register joins its region: the fan-in cones are walked back from all units
# at once, one level at a time, and a cell shared by several cones goes to
# the nearest. Clock, reset and other wide nets lead into no region.
set group_of [dict create]
set frontier {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set group_of [$inst getName] $group
        lappend frontier $inst
    }
}

set joined 0
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set group [dict get $group_of [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getITermCount] > $join_fanout_limit} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [$other getInst]
                set name [$driver getName]
                if {[dict exists $group_of $name]} continue
                set master [$driver getMaster]
                if {[$master isBlock] || [$master getType] ne "CORE"} continue
                $group addInst $driver
                dict set group_of $name $group
                lappend next $driver
                incr joined
            }
        }
    }
    set frontier $next
}
puts "Region: $joined logic cells joined their units"
