# ============================================================================
# floorplan.tcl : top outline, partitions, pins, regions, taps and grid
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl

read_physical_views
read_lef $::env(PARTITION_LEF)
read_timing_views SS
read_liberty $::env(PARTITION_LIB_SS)
read_verilog $build_dir/1_synth.v
link_design $level
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ============================================================================
# Outline from the partition abstract
# ============================================================================

set partition [$db findMaster $partition_master]
set partition_width  [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

# Heights stack up in whole rows: strip, south row, spine, north row, strip.
set south_y   [snap_up $edge_strip_height $row_height]
set spine_low [expr {$south_y + $partition_height}]
set north_y   [snap_up [expr {$spine_low + $spine_height}] $row_height]
set spine_top $north_y
set north_top [expr {$north_y + $partition_height}]
set die_height [snap_up [expr {$north_top + $edge_strip_height}] $row_height]
set die_width  [snap_down [expr {$aspect_ratio * $die_height}] $site_width]

# The channel nearest the target that keeps every partition on grid. The
# end zones take what the 2:1 outline leaves.
set partition_pitch [snap_down [expr {$partition_width + min($channel_target, $channel_limit)}] $partition_x_grid]
set channel_width   [expr {$partition_pitch - $partition_width}]
set row_width       [expr {4 * $partition_width + 3 * $channel_width}]
set west_x          [snap_down [expr {($die_width - $row_width) / 2}] $partition_x_grid]
set east_x          [expr {$west_x + $row_width}]
set east_zone       [expr {$die_width - $east_x}]

if {$west_x < $end_zone_width || $east_zone < $end_zone_width} {
    error "floorplan.tcl: end zones of $west_x and $east_zone um are under $end_zone_width um"
}

puts [format "Outline: die %.3f x %.3f um, partition %.3f x %.3f um" \
    $die_width $die_height $partition_width $partition_height]
puts [format "Outline: channels %.3f um, spine %.3f um, end zones %.3f and %.3f um, strips %.3f and %.3f um" \
    $channel_width [expr {$spine_top - $spine_low}] $west_x $east_zone \
    $south_y [expr {$die_height - $north_top}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Partitions
# ============================================================================

# Both rows face their pin edge to the spine: the north row as drawn, the
# south row mirrored about its horizontal axis.
set partitions {}
foreach row [list [list $north_row $north_y $north_orientation] \
                  [list $south_row $south_y $south_orientation]] {
    lassign $row names y orientation
    set x $west_x
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
            error "floorplan.tcl: no partition $name of $partition_master"
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend partitions $inst
        set x [expr {$x + $partition_pitch}]
    }
}

# Every instance of the partition must be one of the two rows
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master && [lsearch $partitions $inst] < 0} {
        error "floorplan.tcl: partition [$inst getName] is in neither row"
    }
}

# Channel spans from west to east
set channels {}
for {set index 0} {$index < 3} {incr index} {
    set left [expr {$west_x + $partition_width + $index * $partition_pitch}]
    lappend channels [list $left [expr {$left + $channel_width}]]
}

# ============================================================================
# Rows and taps
# ============================================================================

# Row pieces left in a channel are shorter than the kit's tap span, so the
# cut drops them and channels carry wires only.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y -row_min_width $row_min_width

foreach row [$block getRows] {
    set box [$row getBBox]
    foreach span $channels {
        lassign $span left right
        if {[microns [$box xMin]] >= $left - $partition_halo_x && [microns [$box xMax]] <= $right + $partition_halo_x} {
            error "floorplan.tcl: row [$row getName] stands in a channel"
        }
    }
}

# ============================================================================
# Scan flops
# ============================================================================

# The swap rebuilds each flop under its own name, so it comes before the
# flops join their placement regions.
source flow/scan_swap.tcl

# ============================================================================
# Pins, placement regions and power grid
# ============================================================================

source flow/top/pins.tcl
source flow/top/regions.tcl
source flow/top/pdn.tcl

save_stage 2_floorplan
report_design_area
