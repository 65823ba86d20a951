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

puts [format "Outline: die %.3f x %.3f um, partition %.3f x %.3f um" \
    $die_width $die_height $partition_width $partition_height]
puts [format "Outline: spine %.3f um, strips %.3f and %.3f um" \
    [expr {$spine_top - $spine_low}] $south_y [expr {$die_height - $north_top}]]

# The rows stop one row short of the north and south edges, so the rails'
# vias stay inside the outline. On the edges they reached 23 nm past it.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site_name
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Partitions
# ============================================================================

# Rows and channels from flow/top/partitions.py, which reads the outline
write_def $build_dir/2_floorplan_partitions.def
exec python3 flow/top/partitions.py --def $build_dir/2_floorplan_partitions.def --settings flow/top/settings.tcl \
    --lef $::env(PARTITION_LEF) --out $build_dir/2_floorplan_partitions.tcl
source $build_dir/2_floorplan_partitions.tcl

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

# ============================================================================
# Spare cells
# ============================================================================

# Clusters keep out of the spine's channel columns, which stay free for the
# middle stations and the repeaters, and out of the bands beside each
# partition's pin row, which placement holds at low density.
set spare_clear_boxes {}
foreach span $channels {
    lassign $span left right
    lappend spare_clear_boxes [list $left $spine_low $right $spine_top]
}
foreach name [concat $north_row $south_row] {
    set box [[$block findInst $name] getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    if {$name in $north_row} {
        set y2 [microns [$box yMin]]
        lappend spare_clear_boxes [list $x1 [expr {$y2 - $pin_row_band}] $x2 $y2]
    } else {
        set y1 [microns [$box yMax]]
        lappend spare_clear_boxes [list $x1 $y1 $x2 [expr {$y1 + $pin_row_band}]]
    }
}
source flow/spares.tcl

save_stage 2_floorplan
report_design_area
