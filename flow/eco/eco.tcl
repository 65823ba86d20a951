# ============================================================================
# eco.tcl : functional ECO on the released top, one step a session
# ============================================================================

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/libraries.tcl

# Each step starts from the database of the one before. The last one is the
# input of the top's final stage, which fills, checks, extracts and writes
# the ECO top as it does the released one.
set step         $::env(ECO_STEP)
set inputs       [dict create patch $::env(ECO_START) repair $build_dir/5_2_patch route $build_dir/5_3_repair]
set outputs      [dict create patch 5_2_patch repair 5_3_repair route 5_4_eco]
set input_stage  [dict get $inputs $step]
set output_stage [dict get $outputs $step]

read_top_physical
read_top_corners {SS FF}
read_db $input_stage.odb
set ::clock_tree_built 1

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Record of the changes, handed from step to step
# ============================================================================

# One line a change: each start cell with its master, place and status,
# the added cells with the step that added them, the removed cells, the
# nets to be routed again, and counts such as the fill removed.
set change_kinds {start added removed net count}

proc read_changes {stage} {
    global change_kinds
    set changes [dict create]
    foreach kind $change_kinds {
        dict set changes $kind {}
    }
    set stream [open $stage.changes]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        set fields [split $line " "]
        dict set changes [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
    }
    close $stream
    return $changes
}

# Names keep their escapes (u_hub.enable_q\[0\]), so each line is written
# as text: read back as a Tcl list, it would lose them.
proc write_changes {stage changes} {
    global change_kinds
    set stream [open $stage.changes w]
    foreach kind $change_kinds {
        dict for {item values} [dict get $changes $kind] {
            puts $stream [string trimright "$kind $item [join $values " "]"]
        }
    }
    close $stream
}

# Start cells that left their place or changed their master
proc start_cell_changes {changes} {
    set block [ord::get_db_block]
    set moved {}
    set resized {}
    dict for {name values} [dict get $changes start] {
        if {[dict exists $changes removed $name]} continue
        lassign $values master x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco.tcl: start cell $name is gone but not listed as removed"
        }
        if {[$inst getLocation] ne [list $x $y]} {
            lappend moved $name
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
    }
    list $moved $resized
}

# Nets of a cell, supplies left out
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

source flow/eco/$step.tcl
