# ============================================================================
# macro_slack.tcl : worst setup slack into and out of every macro
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set output $::env(MACRO_SLACK_REPORT)

read_physical_views
read_timing_views SS
read_db $build_dir/$stage.odb
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_mode_constraints func

# Parasitics: the stage's own SPEF, else extraction of a routed design,
# else the placement estimate
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
    set parasitics "spef"
} elseif {[regexp {^(5_2|6)_} $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ============================================================================
# Macro paths
# ============================================================================

set report [open $output w]
puts $report "$stage func SS, parasitics: $parasitics"
puts $report "Macro paths (worst setup slack, ps)"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set into_path [lindex [find_timing_paths -to $inputs -path_delay max] 0]
    set out_path  [lindex [find_timing_paths -from $outputs -path_delay max] 0]
    set into [expr {$into_path eq "" ? "none" : [format "%.1f" [sta::time_sta_ui [$into_path slack]]]}]
    set out  [expr {$out_path  eq "" ? "none" : [format "%.1f" [sta::time_sta_ui [$out_path slack]]]}]
    puts $report [format "  %-40s into %8s  out of %8s" $name $into $out]
}

# ============================================================================
# Gate enables
# ============================================================================

# The clock gate of a macro clock pin, found from the pin back through
# buffers and inverters, or the cell or port where the walk stopped
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return [list none "no net"]
        }
        if {[llength [$net getBTerms]]} {
            return [list none "port [[lindex [$net getBTerms] 0] getName]"]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list none "undriven net [$net getName]"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$inst getName]]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list none "[$inst getName] ($master)"]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "a chain of $depth buffers"]
}

# The enable is a path into the macro, so it keeps the macro's floor.
puts $report "Gate enables (worst setup slack, ps)"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lassign [clock_gate_of $iterm] kind found
        if {$kind ne "gate"} {
            puts $report [format "  %-40s %-5s gate %-40s enable %8s" [$inst getName] \
                [[$iterm getMTerm] getName] none "none"]
            puts $report "    stopped at $found"
            continue
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $found]/ENA]
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        set slack [expr {$path eq "" ? "none" : [format "%.1f" [sta::time_sta_ui [$path slack]]]}]
        puts $report [format "  %-40s %-5s gate %-40s enable %8s" [$inst getName] \
            [[$iterm getMTerm] getName] $found $slack]
    }
}
close $report
