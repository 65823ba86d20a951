# ============================================================================
# drop_early.tcl : static drop of the placed top from its bump pads
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl

read_physical_views
read_lef $::env(PARTITION_LEF)
read_timing_views TT
read_liberty $::env(PARTITION_LIB_TT)
read_def $build_dir/3_place.def
read_mode_constraints func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Resistances
# ============================================================================

# The technology LEF gives no resistance to the cuts, M8 or M9. Sign-off
# takes each metal's sheet resistance from the kit's per-micron value at
# the layer's least width, M8 and M9 at M7's, and each cut at the kit's via
# value, V9 at V8's. The same values are set here from setRC.tcl (kohm).
set sheet [dict create]
set cuts  [dict create]
set rules [open $platform/setRC.tcl]
while {[gets $rules line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        dict set sheet $layer [expr {$kohm * 1000.0 * $width}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        dict set cuts $layer [expr {$kohm * 1000.0}]
    }
}
close $rules
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict set cuts  V9 [dict get $cuts V8]
dict for {layer ohms} [dict merge $sheet $cuts] {
    [$tech findLayer $layer] setResistance $ohms
}

# ============================================================================
# Load
# ============================================================================

# The top's own cells take the timer's power at its default activity, and
# each partition the power of its own sign-off run.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$partition_power_mw / 1000.0}]
    }
}
set top_power [lindex [sta::design_power [sta::cmd_scene]] 3]
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply_voltage
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# ============================================================================
# Bump feed points
# ============================================================================

# The feed points that sign-off reads, generated from this grid, each a
# 1 um square on its M9 strap. The rail's own pins become plain wires, so
# that the grid is fed at the pads alone.
proc feed_points {file_name net} {
    set points {}
    set found 0
    set source [open $file_name]
    while {[gets $source line] >= 0} {
        if {[regexp {^sources\.(\S+)\s*=} $line -> name]} {
            set found [expr {$name eq $net}]
        } elseif {$found && [regexp {\["(M\d)",\s*(\S+),\s*(\S+)\]} $line -> layer x y]} {
            lappend points [list $layer $x $y]
        }
    }
    close $source
    return $points
}

proc feed_rail {net points} {
    global block tech dbu
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net [$net getName]_feed]
    }
    set pin [odb::dbBPin_create $port]
    set half [expr {$dbu / 2}]
    foreach point $points {
        lassign $point layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
}

# ============================================================================
# Drop
# ============================================================================

set report [open $build_dir/reports/drop_early.txt w]
puts $report [format "Static drop of the placed top from its bump pads, typical corner at %.2f V" $supply_voltage]
puts $report ""
puts $report [format "%-28s %10.1f mW" "Top cells" [expr {$top_power * 1e3}]]
puts $report [format "%-28s %10.1f mW" "Each partition" $partition_power_mw]
puts $report [format "%-28s %10.1f um a rail, %.1f um pads" "Bumps" $bump_pitch $bump_size]
puts $report [format "%-28s %10.3f um at %.1f um a rail, M9 %.3f um" "M8 straps" $strap_m8_width \
    $strap_m8_pitch $strap_m9_width]
puts $report ""
puts $report [format "%-6s %7s %12s %10s %8s" Net Points "Worst (mV)" "Share" Limit]

set passed 1
set partition_drops {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set points [feed_points $::env(POWER_SOURCES) $net_name]
    if {![llength $points]} {
        error "drop_early.tcl: no feed points of $net_name in $::env(POWER_SOURCES)"
    }
    feed_rail $net $points
    set voltage_file $build_dir/reports/drop_early_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $voltage_file

    set worst 0.0
    set voltages [open $voltage_file]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {$net_name eq "VDD" ? $supply_voltage - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
        }
        if {[string match u_core? [lindex $fields 0]]} {
            lappend partition_drops [format "%s %s %.1f mV" $net_name [lindex $fields 0] [expr {$drop * 1e3}]]
        }
    }
    close $voltages
    set share [expr {100.0 * $worst / $supply_voltage}]
    if {$share > $drop_limit_pct} {
        set passed 0
    }
    puts $report [format "%-6s %7d %12.2f %9.2f%% %7.2f%%" $net_name [llength $points] \
        [expr {$worst * 1e3}] $share $drop_limit_pct]
}
puts $report ""
puts $report "Partitions, at the node of their supply pins nearest the centre"
foreach line $partition_drops {
    puts $report "  $line"
}
puts $report ""
puts $report [expr {$passed ? "Drop within the top's share" : "Drop over the top's share"}]
close $report

if {!$passed} {
    error "drop_early.tcl: static drop over $drop_limit_pct% of the supply"
}
