# ============================================================================
# cts.tcl : register clock tree, macro clock pins and repair
# ============================================================================

source flow/common.tcl
source flow/settings/$level.floorplan.tcl
source flow/settings/$level.place.tcl
source flow/settings/$level.cts.tcl
source flow/hold_repair.tcl

read_physical_views
read_corner_views {SS FF}
read_db $build_dir/3_place.odb
set sdc_test_free 1
read_mode_constraints func
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Input buffers
# ============================================================================

# Sign-off wants a buffer between every switching input and logic. Ports
# that reach only edge registers or buffers pass, so only the few control
# inputs that also feed gates get one.
set input_buffer_master [[ord::get_db] findMaster $input_buffer]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in {core_clk test_mode scan_en}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set logic_loads {}
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(SDFH|DFF|BUF)} $master_name]} {
            lappend logic_loads $iterm
        }
    }
    if {![llength $logic_loads]} continue

    set safe [string map {[ _ ] _} $name]
    set buffer [odb::dbInst_create $block $input_buffer_master input_buffer_$safe]
    set buffered [odb::dbNet_create $block ${safe}_buffered]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "Ports: $name buffered"
}
detailed_placement -max_displacement $cts_max_displacement

# ============================================================================
# Macro clock gates off the root
# ============================================================================

# The one cell pin that a net drives
proc only_load {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        error "[$net getName] drives [llength $loads] cell pins and [llength [$net getBTerms]] ports, not one pin"
    }
    return [lindex $loads 0]
}

proc net_driver {net} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        error "[$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# The tree builder would put the nine macros on a tree of their own, clocked
# well apart from the registers around them. Each macro clock pin is driven
# by a buffer behind its own gate, so the gate's clock pin leaves the root
# here and is hung on the register tree once it stands. The syndrome banks'
# gates drive registers and keep their place in the tree.
lassign $clock_gate_pins gate_clock_pin gate_output_pin
set root [[$block findBTerm core_clk] getNet]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni $macro_clock_pins} continue
        set label "[$inst getName]/[[$pin getMTerm] getName]"
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL"} {
            error "$label is not connected"
        }
        only_load $pin_net
        set buffer [[net_driver $pin_net] getInst]
        if {[[$buffer getMaster] getName] ne $macro_clock_buffer} {
            error "$label is driven by [[$buffer getMaster] getName], not $macro_clock_buffer"
        }
        set gated_net [[$buffer findITerm A] getNet]
        only_load $gated_net
        set gate_output [net_driver $gated_net]
        if {[[$gate_output getMTerm] getName] ne $gate_output_pin} {
            error "$label: [[$gate_output getInst] getName] drives its buffer from [[$gate_output getMTerm] getName], not a clock gate"
        }
        set gate [$gate_output getInst]
        set gate_clock [$gate findITerm $gate_clock_pin]
        if {[$gate_clock getNet] ne $root} {
            error "$label: clock pin of [$gate getName] is not on the clock root"
        }
        $gate_clock disconnect
        lappend macro_gates [list $pin $gate $buffer $gated_net $pin_net]
    }
}
if {![llength $macro_gates]} {
    error "no macro clock pin found"
}
puts "Clock: [llength $macro_gates] macro clock gates taken off the root"

# ============================================================================
# Register tree
# ============================================================================

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[clock_tree_options]

# ============================================================================
# Macro clock gates on the register tree
# ============================================================================

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers are found from the port through tree buffers only, so no
# macro gate lands behind a register bank's gate.
set leaf_buffers {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        lappend pending $out
        foreach sink [$out getITerms] {
            if {[regexp {^(SDFH|DFF)} [[[$sink getInst] getMaster] getName]]} {
                lappend leaf_buffers [list $inst {*}[box_center [$inst getBBox]]]
                break
            }
        }
    }
}
puts "Clock: [llength $leaf_buffers] ungated register leaves"

# x of the nearest M5 strap of the core grid that crosses height y, on the
# given side of edge_x and at least min_gap away from it (database units)
proc nearest_core_strap {edge_x y side min_gap} {
    global block
    set best ""
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
                if {[$sbox yMin] > $y || [$sbox yMax] < $y} continue
                if {[$sbox getDY] < 10 * [$sbox getDX]} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                if {$side eq "west"} {
                    set gap [expr {$edge_x - $x}]
                } else {
                    set gap [expr {$x - $edge_x}]
                }
                if {$gap < $min_gap} continue
                if {$best eq "" || $gap < $best_gap} {
                    set best $x
                    set best_gap $gap
                }
            }
        }
    }
    if {$best eq ""} { error "no M5 core strap beside x=$edge_x y=$y" }
    return $best
}

# Fixed cells that a gate or its buffer must not overlap
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A cell is fixed centred on x, in the free row nearest height y
proc fix_on_strap {inst x y} {
    global block fixed_boxes
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set spots {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set site [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set left [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $site) * $site}]
        if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} continue
        lappend spots [list [expr {abs($origin_y + $height / 2 - $y)}] $left $origin_y [$row getOrient]]
    }
    foreach spot [lsort -integer -index 0 $spots] {
        lassign $spot distance left bottom orient
        set right [expr {$left + $width}]
        set top   [expr {$bottom + $height}]
        set clear 1
        foreach box $fixed_boxes {
            lassign $box x0 y0 x1 y1
            if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend fixed_boxes [list $left $bottom $right $top]
        return
    }
    error "no free row for [$inst getName] beside x=$x y=$y"
}

# Each gate's clock pin first joins the input net of the nearest register
# leaf, whose path to the root it is moved along once gate and buffer are
# placed.
foreach macro_gate $macro_gates {
    lassign $macro_gate pin gate buffer gated_net pin_net
    lassign [box_center [$pin getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaf_buffers {
        lassign $leaf leaf_inst leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    [$gate findITerm $gate_clock_pin] connect [[$best findITerm A] getNet]
    puts [format "Clock: %s/%s gated by %s beside %s, leaf %.1f um away" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$gate getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Buffer and gate are fixed beside the macro's pin edge, centred on the
# nearest M5 strap of the core grid outside the halo: at the bare end of a
# row the rails feed a cell from one side only, and two macro clock buffers
# there dropped VSS by 0.82%. Every buffer takes the row nearest its pin
# first, and its gate the free row nearest the buffer.
set placed {}
foreach macro_gate $macro_gates {
    lassign $macro_gate pin gate buffer
    set inst [$pin getInst]
    lassign [box_center [$pin getBBox]] x y
    set box [$inst getBBox]
    set width [[$buffer getMaster] getWidth]
    if {[$inst getOrient] eq "MY"} {
        set edge_x [expr {[$box xMax] + int($macro_halo_x * $dbu)}]
        set strap_x [nearest_core_strap $edge_x $y east [expr {$width / 2}]]
    } else {
        set edge_x [expr {[$box xMin] - int($macro_halo_x * $dbu)}]
        set strap_x [nearest_core_strap $edge_x $y west [expr {$width / 2}]]
    }
    fix_on_strap $buffer $strap_x $y
    lappend placed [list $gate $strap_x [lindex [box_center [$buffer getBBox]] 1]]
}
foreach item $placed {
    lassign $item gate strap_x y
    fix_on_strap $gate $strap_x $y
}

# ============================================================================
# Gate branches by measured arrival
# ============================================================================

# Beside a leaf, gate and buffer clock a macro pin 35 to 50 ps after the
# registers at SS, and hold repair then pads every macro input. A gate hung
# directly on a higher tree net loads it with a long wire and delays the
# registers below by up to 25 ps. Each macro's gates are therefore clocked
# by a branch buffer of their own, placed beside a buffer of the leaf's path
# and fed from the same net. The branch moves up the path one net at a time,
# and at each net is timed in each tree buffer size from the strongest,
# until the macro pins arrive no later than the target after the registers'
# mean. It keeps the net and size that bring its pins nearest. Times are
# late arrivals at SS, the latest of the two corners in this session.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer

proc late_arrival {pin_name} {
    set arrival [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] arrival_max_rise]
    if {$arrival eq ""} {
        error "$pin_name has no clock arrival"
    }
    return $arrival
}

# Late arrival of each pin after the registers' mean, on fresh estimates
proc after_register_mean {pin_names} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lmap name $pin_names {expr {[late_arrival $name] - $mean}}
}

set macro_groups {}
foreach macro_gate $macro_gates {
    dict lappend macro_groups [[[lindex $macro_gate 0] getInst] getName] $macro_gate
}
set branch_masters [lmap name [lreverse $cts_buffers] {[ord::get_db] findMaster $name}]
set branches {}
dict for {macro group} $macro_groups {
    set labels [lmap macro_gate $group {
        lassign $macro_gate pin
        string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }]
    set gate_clocks [lmap macro_gate $group {[lindex $macro_gate 1] findITerm $gate_clock_pin}]
    set path_buffer [[net_driver [[lindex $gate_clocks 0] getNet]] getInst]

    set wrapper [lindex [split $macro .] 0]
    set branch [odb::dbInst_create $block [lindex $branch_masters 0] clkbuf_macro_$wrapper]
    set branch_net [odb::dbNet_create $block clknet_macro_$wrapper]
    $branch_net setSigType CLOCK
    [$branch findITerm Y] connect $branch_net
    foreach gate_clock $gate_clocks {
        $gate_clock disconnect
        $gate_clock connect $branch_net
    }

    set best ""
    set steps 0
    while {1} {
        if {![string match BUF* [[$path_buffer getMaster] getName]]} {
            error "[lindex $labels 0]: [$path_buffer getName] on the path to the root is no tree buffer"
        }
        set net [[$path_buffer findITerm A] getNet]
        incr steps
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $net
        set box [$path_buffer getBBox]
        $branch setLocation [$box xMin] [$box yMin]
        $branch setPlacementStatus PLACED
        foreach master $branch_masters {
            $branch swapMaster $master
            set offsets [after_register_mean $labels]
            set miss [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset - $macro_clock_offset)}}]]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $net $path_buffer $master $steps $offsets]
            }
        }
        if {[tcl::mathfunc::max {*}$offsets] <= $macro_clock_offset || [llength [$net getBTerms]]} break
        set path_buffer [[net_driver $net] getInst]
    }

    lassign $best miss net path_buffer master steps offsets
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $net
    set box [$path_buffer getBBox]
    $branch setLocation [$box xMin] [$box yMin]
    $branch swapMaster $master
    lappend branches $branch
    puts [format "Clock: %s on %s (%s), fed %d net(s) above the leaf's input, beside %s, pins %s ps after the register mean" \
        $macro [$branch getName] [$master getName] $steps [$path_buffer getName] \
        [join [lmap offset $offsets {format %+.1f $offset}] " "]]
}

# Branches load their feeding nets a little, so every pin is timed again.
set labels {}
foreach macro_gate $macro_gates {
    lassign $macro_gate pin gate
    lappend labels "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$gate getName]/$gate_clock_pin
}
foreach {label gate_label} $labels {pin_offset gate_offset} [after_register_mean $labels] {
    puts [format "Clock: %s at %+.1f ps after the register mean, its gate at %+.1f ps (late, SS)" $label \
        $pin_offset $gate_offset]
}

# Repair and placement must leave the gates, their buffers and the two nets
# of each pin as they are, so that every pin keeps its own gate.
foreach macro_gate $macro_gates {
    lassign $macro_gate pin gate buffer gated_net pin_net
    foreach net [list $gated_net $pin_net] {
        $net setSigType CLOCK
    }
    set_dont_touch [list [$gate getName] [$buffer getName] [$gated_net getName] [$pin_net getName]]
}
foreach branch $branches {
    set_dont_touch [list [$branch getName] [[[$branch findITerm Y] getNet] getName]]
}
detailed_placement -max_displacement $cts_max_displacement

# ============================================================================
# Constraints again, against the built tree
# ============================================================================

# The port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read once more.
set ::clock_tree_built 1
read_mode_constraints func
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ============================================================================
# Setup and hold repair at both corners
# ============================================================================

# test_mode is static in every mode. Repair here put inverter pairs on it
# at 667 ps, so the net that still reaches the gates' test enables straight
# from the port is left alone.
set_dont_touch [get_nets test_mode]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold_in_two_passes [list -setup_margin $cts_delay_setup_margin] [list -hold_margin $cts_hold_margin]

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement -max_displacement $cts_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage_summary 4_cts
save_stage 4_cts
