# ============================================================================
# drop_early.tcl : early static drop of the top grid from its bumps
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl

read_physical_views
read_lef $::env(PARTITION_LEF)
read_timing_views TT
read_liberty $::env(PARTITION_LIB_TT)
read_db $build_dir/3_place.odb
read_mode_constraints func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance. Both take the sheet resistance of
# M7 (0.401 ohm a square) at their own least width, as sign-off does.
set_layer_rc -layer M8 -resistance [expr {0.401 * 0.040 / 1000}]
set_layer_rc -layer M9 -resistance [expr {0.401 * 0.040 / 1000}]

# ============================================================================
# Load
# ============================================================================

# The top's own cells are counted at the default activity. Each partition
# takes an equal share of what is left of the expected density, and never
# less than its macros.
set supply [expr {double($supply_voltage)}]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set total_power [expr {$power_density * $die_area * 1e-6}]
set top_power [lindex [sta::design_power] 3]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [$inst getName]
    }
}
set macro_power [expr {$macros_per_partition * $macro_power_each}]
set partition_power [expr {max($macro_power, ($total_power - $top_power) / [llength $partitions])}]
foreach name $partitions {
    set_pdnsim_inst_power -inst $name -power $partition_power
}

# ============================================================================
# Bumps
# ============================================================================

# Each rail's bumps stand a bump pitch apart on its own M9 straps, the two
# rails staggered by half a pitch in both directions. A bump feeds its
# strap over the pad's width.
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc strap_centres {net_name} {
    global block dbu
    set centres {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    lsort -unique -real $centres
}

set bump_counts [dict create]
foreach net {VDD VSS} first_y [list [expr {$bump_pitch / 2}] $bump_pitch] {
    set file_name $build_dir/reports/drop_early_$net.src
    set sources [open $file_name w]
    set count 0
    foreach x [strap_centres $net] {
        for {set y $first_y} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            puts $sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size [expr {$net eq "VDD" ? $supply : 0.0}]]
            incr count
        }
    }
    close $sources
    dict set bump_counts $net $count
}

# ============================================================================
# Drop
# ============================================================================

set report [open $build_dir/reports/drop_early.txt w]
puts $report [format "Early static drop of the top grid, typical corner at %.2f V" $supply]
puts $report ""
puts $report [format "%-28s %10.1f mW" "Expected total" [expr {$total_power * 1e3}]]
puts $report [format "%-28s %10.1f mW" "Top cells" [expr {$top_power * 1e3}]]
puts $report [format "%-28s %10.1f mW" "Each partition" [expr {$partition_power * 1e3}]]
puts $report [format "%-28s %10.1f um a rail, %.1f um pads" "Bumps" $bump_pitch $bump_size]
puts $report [format "%-28s %10.3f um at %.1f um, M9 %.3f um" "Straps" $strap_m8_width $strap_m8_pitch $strap_m9_width]
puts $report ""
puts $report [format "%-6s %6s %12s %10s %8s" Net Bumps "Worst (mV)" "Share" Limit]

set passed 1
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/reports/drop_early_$net.src \
        -voltage_file $build_dir/reports/drop_early_$net.csv
    set worst 0.0
    set voltages [open $build_dir/reports/drop_early_$net.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $voltages
    set share [expr {100.0 * $worst / $supply}]
    if {$share > $drop_limit_pct} {
        set passed 0
    }
    puts $report [format "%-6s %6d %12.2f %9.2f%% %7.2f%%" $net [dict get $bump_counts $net] \
        [expr {$worst * 1e3}] $share $drop_limit_pct]
}
puts $report ""
puts $report [expr {$passed ? "Drop within the top's share" : "Drop over the top's share"}]
close $report

if {!$passed} {
    error "drop_early.tcl: static drop over $drop_limit_pct% of the supply"
}
