# ============================================================================
# floorplan.tcl : partition outline, macros, taps, grid, pins, scan flops
# ============================================================================

source flow/common.tcl
source flow/settings/$level.floorplan.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $level
read_mode_constraints func
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline from the counted cells
# ============================================================================

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
set scan_master_area [master_area [$db findMaster SDFHx1_ASAP7_75t_R]]
set mux_area [master_area [$db findMaster $scan_mux_cell]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx\d_} [$master getName]]} {
        incr flop_count
        set scan_growth [expr {$scan_growth + $scan_master_area - $area}]
    } elseif {[regexp {^DFFASRHQN} [$master getName]]} {
        incr flop_count
        set scan_growth [expr {$scan_growth + $mux_area}]
    }
}

# Taps come every tap_distance along each row, plus two endcaps a row.
set tap_area  [master_area [$db findMaster $tap_cell]]
set row_count [expr {int($core_height / 0.27)}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $layout_growth) + $macro_area}]
set core_width [expr {$placed_area / $target_utilization / $core_height}]
set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
set placed_area [expr {$placed_area + $row_count * $taps_per_row * $tap_area}]
set core_width [expr {ceil($placed_area / $target_utilization / $core_height / $site_width) * $site_width}]
if {$fixed_core_width ne ""} {
    puts [format "Outline: counted cells ask for %.3f um, fixed at %.3f um" $core_width $fixed_core_width]
    set core_width $fixed_core_width
}

puts [format "Outline: %d flops, cells %.1f um2, scan %.1f um2, macros %.1f um2" \
    $flop_count $cell_area $scan_growth $macro_area]
puts [format "Outline: core %.3f x %.3f um at %.0f%% with %.0f%% growth" \
    $core_width $core_height [expr {$target_utilization * 100}] [expr {$layout_growth * 100}]]

# The margin keeps the M5 strap ends off the die edge, so the supply pins
# stay on M6 alone.
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Macros, taps and power grid
# ============================================================================

source flow/macros.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

source flow/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

source flow/pins.tcl

# ============================================================================
# Scan flops
# ============================================================================

source flow/scan_swap.tcl

# ============================================================================
# Spare cells
# ============================================================================

source flow/spares.tcl

save_stage 2_floorplan
report_design_area
