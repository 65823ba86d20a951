# ============================================================================
# common.tcl : kit views and stage helpers for every layout stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# ============================================================================
# Kit views
# ============================================================================

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_timing_views {corner} {
    foreach lib $::env(LIBS_$corner) {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, for the repairs after the tree
proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints of one mode. The flow times the functional mode unless told
# otherwise.
proc read_mode_constraints {mode} {
    global level
    read_sdc constraints/$level.$mode.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ============================================================================
# Netlist edits
# ============================================================================

# The net of a port, made when the netlist left the port unconnected
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Spare cells are dont_touch, which bars connecting their pins, so a step
# that moves a spare's pin to another net lifts it for that pin alone.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

# ============================================================================
# Stage results
# ============================================================================

proc save_stage {name} {
    global build_dir
    write_db      $build_dir/$name.odb
    write_def     $build_dir/$name.def
    write_verilog $build_dir/$name.v
}

# Setup and hold of every loaded corner, printed and kept beside the stage
proc report_stage_summary {name} {
    global build_dir
    file mkdir $build_dir/reports
    set report [open $build_dir/reports/${name}_summary.rpt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        puts $line
        puts $report $line
    }
    close $report
}
