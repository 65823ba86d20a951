# ============================================================================
# clock_arrival.tcl : register and macro clock pin arrivals
# ============================================================================

source flow/common.tcl
source flow/settings/$level.cts.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)

read_physical_views
read_timing_views $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_mode_constraints func

# Parasitics: the stage's own SPEF, else its global routes, else the
# placement estimate that the clock tree step uses
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
    set parasitics "spef"
} elseif {[file exists $build_dir/$stage.guide]} {
    read_guides $build_dir/$stage.guide
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
set report_file $build_dir/reports/${stage}_clock_arrival_$corner.rpt
file mkdir [file dirname $report_file]

# Arrival of a rising clock edge midway between early and late, the measure
# that the port budgets count from
proc arrival {pin_name} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "$pin_name has no clock arrival"
    }
    expr {($early + $late) / 2.0}
}

# ============================================================================
# Registers
# ============================================================================

set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}

set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} continue
    lappend register_arrivals [arrival $name]
}
if {![llength $register_arrivals]} {
    error "no register clock pin found"
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set register_min  [tcl::mathfunc::min {*}$register_arrivals]
set register_max  [tcl::mathfunc::max {*}$register_arrivals]

set report [open $report_file w]
puts $report "$stage func $corner, parasitics: $parasitics"
puts $report "Arrival is the rising edge midway between early and late, ps.\n"
puts $report [format "Registers  %5d pins  mean %6.1f  min %6.1f  max %6.1f" \
    [llength $register_arrivals] $register_mean $register_min $register_max]

# ============================================================================
# Macro clock pins and their gates
# ============================================================================

# The one driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

puts $report "\nMacro clock pins (after the register mean) and the gate clock pin of each"
puts $report [format "  %-22s %7s %7s   %-34s %7s %7s  %-26s %s" pin arrival offset gate arrival offset \
    "gate clock driver" "its input driver"]
set pin_offsets  {}
set gate_offsets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin_arrival [arrival $pin_name]
        set buffer [[driver_of [$iterm getNet]] getInst]
        set gate [[driver_of [[$buffer findITerm A] getNet]] getInst]
        set gate_pin "[$gate getName]/[lindex $clock_gate_pins 0]"
        set gate_arrival [arrival $gate_pin]
        set tap [[driver_of [[$gate findITerm [lindex $clock_gate_pins 0]] getNet]] getInst]
        set tap_input [$tap findITerm A]
        set feed [expr {$tap_input eq "NULL" ? "" : [[[driver_of [$tap_input getNet]] getInst] getName]}]
        lappend pin_offsets  [expr {$pin_arrival - $register_mean}]
        lappend gate_offsets [expr {$gate_arrival - $register_mean}]
        puts $report [format "  %-22s %7.1f %+7.1f   %-34s %7.1f %+7.1f  %-26s %s" $pin_name $pin_arrival \
            [lindex $pin_offsets end] [$gate getName] $gate_arrival [lindex $gate_offsets end] [$tap getName] $feed]
    }
}
if {![llength $pin_offsets]} {
    error "no macro clock pin found"
}
puts $report [format "\nMacro pins after the register mean   %+.1f to %+.1f ps" \
    [tcl::mathfunc::min {*}$pin_offsets] [tcl::mathfunc::max {*}$pin_offsets]]
puts $report [format "Gate clock pins after the mean       %+.1f to %+.1f ps" \
    [tcl::mathfunc::min {*}$gate_offsets] [tcl::mathfunc::max {*}$gate_offsets]]

# ============================================================================
# Hold buffers
# ============================================================================

# A hold buffer stands in front of a macro where it lies in the logic cone
# that ends on one of the macro's data, address or enable pins.
set hold_total 0
foreach inst [$block getInsts] {
    if {[regexp {^hold\d} [$inst getName]]} {
        incr hold_total
    }
}
set seen [dict create]
set pending {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set hold_macro 0
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $seen [$inst getName]] || [$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
        dict set seen [$inst getName] 1
        if {[regexp {^hold\d} [$inst getName]]} {
            incr hold_macro
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}
puts $report "Hold buffers                         $hold_total, $hold_macro of them in front of macro inputs"
close $report

set stream [open $report_file]
puts [read $stream]
close $stream
