# ============================================================================
# handoff_sdc.tcl : one mode's constraints, flattened for integration
# ============================================================================

source flow/common.tcl

set mode    $::env(MODE)
set output  $::env(HANDOFF_SDC)
set corners {SS TT FF}

# ============================================================================
# Routed design at every corner
# ============================================================================

define_corners {*}$corners
foreach corner $corners {
    set libs $::env(LIBS_$corner)
    if {[info exists ::env(PARTITION_LIB_$corner)]} {
        lappend libs $::env(PARTITION_LIB_$corner)
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_physical_views
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
read_def $build_dir/6_final.def

# The kit has a single set of extraction rules, so one extraction serves
# every corner.
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

# Sign-off reads the constraints after the parasitics, so the register that
# the port budgets count from is chosen on the extracted clock tree.
set ::clock_tree_built 1
set source_sdc constraints/$level.$mode.sdc
read_sdc $source_sdc

# ============================================================================
# Replay
# ============================================================================

# The source is run again in an interpreter of its own, in which each SDC
# command is written down with its variables resolved and each object query
# is kept as text after it was checked against the design.
set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing set_timing_derate
    set_load set_driving_cell set_drive set_input_transition set_input_delay set_output_delay
    set_false_path set_multicycle_path set_max_delay set_min_delay set_max_transition
    set_max_capacitance set_max_fanout set_sense set_clock_sense set_ideal_network group_path
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}

set records     {}
set query_texts {}
set skipped     {}
set replayed    {}
set references  {}
set propagated  0

proc query_text {command args} {
    global query_texts
    set arguments [lmap argument $args {regsub -all {\s+} [string trim $argument] " "}]
    set quiet [expr {"-quiet" in $arguments}]
    if {[string match get_* $command] && !$quiet} {
        set found [$command -quiet {*}$arguments]
    } else {
        set found [$command {*}$arguments]
    }
    if {[llength $found] == 0} {
        if {$quiet} {
            return ""
        }
        error "$command $arguments matches nothing in $::level"
    }
    set text "\[[list $command {*}$arguments]\]"
    dict set query_texts $text 1
    return $text
}

proc record_command {command frame arguments} {
    global records query_texts
    set words [list $command]
    foreach argument $arguments {
        if {[dict exists $query_texts $argument]} {
            lappend words $argument
        } else {
            lappend words [list $argument]
        }
    }
    set file ""
    set line 0
    if {[dict get $frame type] eq "source"} {
        set file [file normalize [dict get $frame file]]
        set line [dict get $frame line]
    }
    lappend records [list $file $line [join $words " "]]
}

# The helper's procedure is run here on the design, and its answer is
# written out as a fixed reference pin. It also makes every clock
# propagated, which the flattened file then states itself.
proc reference_words {frame clock} {
    global references propagated records
    if {!$propagated} {
        record_command set_propagated_clock $frame [list [query_text all_clocks]]
        lset records end 2 "[lindex $records end 2] ;# clock tree built"
        set propagated 1
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "no reference register for $clock: the clock tree is missing"
    }
    set name [get_full_name [lindex $words $at+1]]
    set text [query_text get_pins $name]
    if {[get_full_name [get_pins [list $name]]] ne $name} {
        error "the reference pin $name is not found again by its name"
    }
    dict set references $clock $name
    lreplace $words $at+1 $at+1 $text
}

# A file of the repository is replayed; any other, such as the sign-off
# helper, is left out and named in the header.
proc source_file {path} {
    global skipped replayed
    if {[file pathtype $path] eq "relative" && [file exists $path]} {
        lappend replayed $path
        return 1
    }
    lappend skipped $path
    return 0
}

interp create replay
foreach command $sdc_commands {
    replay alias record_$command record_command $command
    replay eval [list proc $command args "record_$command \[info frame -1\] \$args"]
}
foreach command $query_commands {
    replay alias $command query_text $command
}
replay alias reference_words reference_words
replay alias source_file source_file
replay eval {
    proc at_mean_arrival {clock} {
        reference_words [info frame -1] $clock
    }
    rename source tcl_source
    proc source {path} {
        if {[source_file $path]} {
            uplevel #0 [list tcl_source $path]
        }
    }
    proc unknown {args} {
        error "[lindex $args 0] is not a command that the flattened SDC can hold"
    }
}
replay eval [list source $source_sdc]
interp delete replay

# ============================================================================
# Flattened file
# ============================================================================

# Comment lines of each source between two commands are kept; code lines
# are replaced by the commands that they ran. The banner of each source
# gives way to the header.
proc source_lines {file} {
    global source_text
    if {![info exists source_text($file)]} {
        set stream [open $file]
        set source_text($file) [split [read $stream] "\n"]
        close $stream
    }
    return $source_text($file)
}

proc banner_end {lines} {
    set index 0
    while {$index < [llength $lines] && [string match "#*" [lindex $lines $index]]} {
        incr index
    }
    return $index
}

set body {}
set last_blank 1
foreach record $records {
    lassign $record file line text
    if {$file ne ""} {
        set lines [source_lines $file]
        if {![info exists cursor($file)]} {
            set cursor($file) [banner_end $lines]
        }
        for {set index $cursor($file)} {$index < $line - 1} {incr index} {
            set source_line [string trim [lindex $lines $index]]
            if {$source_line eq ""} {
                if {!$last_blank} {
                    lappend body ""
                    set last_blank 1
                }
            } elseif {[string match "#*" $source_line]} {
                lappend body $source_line
                set last_blank 0
            }
        }
        set cursor($file) [expr {max($cursor($file), $line)}]
        if {[regexp {;\s*(#.*)$} [lindex $lines $line-1] -> trailing]} {
            append text " ;$trailing"
        }
    }
    lappend body $text
    set last_blank 0
}

# Variables that the sources test with info exists, other than those that
# the mode file sets, are the flow's own switches, which sign-off leaves
# unset.
set mode_variables {}
foreach {match name} [regexp -all -inline -line {^\s*set\s+(\w+)} [join [source_lines [file normalize $source_sdc]] "\n"]] {
    lappend mode_variables $name
}
set switches {}
foreach file $replayed {
    foreach {match name} [regexp -all -inline {info exists (\w+)} [join [source_lines [file normalize $file]] "\n"]] {
        if {$name ni $switches && $name ni $mode_variables} {
            lappend switches $name
        }
    }
}

if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "unknown (no git checkout)"
} elseif {[exec git status --porcelain --untracked-files=no -- rtl constraints flow tools Makefile] ne ""} {
    append commit " with local changes"
}

set stream [open $output w]
puts $stream "# [string repeat = 76]"
puts $stream "# [file tail $output] : $level constraints, $mode mode, flattened"
puts $stream "# [string repeat = 76]"
puts $stream "#"
puts $stream "# Generated file: edit the sources and run make handoff again."
puts $stream [format "# %-12s %s" "Made by" "make handoff, flow/handoff_sdc.tcl, commit $commit"]
puts $stream [format "# %-12s %s" "Sources" [join $replayed ", "]]
puts $stream [format "# %-12s %s" "Database" "$build_dir/6_final.def, $build_dir/6_final.spef"]
puts $stream [format "# %-12s %s" "Corner" "every; reference registers chosen at [join $corners {, }]"]
puts $stream [format "# %-12s %s" "Units" "ps, fF, as the ASAP7 Liberty"]
puts $stream "#"
puts $stream "# The sources are read as sign-off reads them, with the flow's switches"
puts $stream "# ([join $switches {, }]) unset. Their port budgets count from the"
puts $stream "# mean clock arrival at the registers, found on the routed layout by the"
puts $stream "# procedure at_mean_arrival of [join $skipped {, }]. That file is not"
puts $stream "# needed here: each clock's reference register, the one nearest the mean"
puts $stream "# at every corner, is written out below as a fixed -reference_pin."
puts $stream "#"
dict for {clock name} $references {
    puts $stream [format "#   %-10s %s" $clock $name]
}
puts $stream "#"
if {[info exists ::env(PARTITION_LEF)]} {
    puts $stream "# Reading needs the routed netlist of $level, the ASAP7 Liberty, the"
    puts $stream "# partition's Liberty of the corner and the level's SPEF."
} else {
    puts $stream "# Reading needs the routed netlist of $level, the ASAP7 Liberty with both"
    puts $stream "# kit macros, and the level's SPEF."
}
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
puts $stream ""
puts $stream [join $body "\n"]
close $stream
puts "handoff_sdc: wrote $output, [llength $records] commands"
