# ============================================================================
# cts.tcl : register clock tree, macro clock pins and repair
# ============================================================================

source flow/common.tcl
source flow/settings/$level.floorplan.tcl
source flow/settings/$level.place.tcl
source flow/settings/$level.cts.tcl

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
# Macro clock pins off the root
# ============================================================================

# The tree builder would put the nine macros on a tree of their own, clocked
# well apart from the registers around them. Their pins leave the clock net
# here and are hung on the nearest register leaf once the tree stands.
set macro_clock_iterms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend macro_clock_iterms $iterm
            $iterm disconnect
        }
    }
}
puts "Clock: [llength $macro_clock_iterms] macro clock pins taken off the root"

# ============================================================================
# Register tree
# ============================================================================

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[clock_tree_options]

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers are found from the port through tree buffers only, so no
# macro lands behind a clock gate.
set leaf_buffers {}
set pending [list [[$block findBTerm core_clk] getNet]]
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

# A macro clock pin loads as much as 50 register pins, so each macro gets a
# buffer of its own beside its pins. That buffer is a sibling of the nearest
# register leaf, driven by the leaf's own input net, so the macro is clocked
# at the depth of the registers around it.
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

set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_insts [lsort -unique [lmap iterm $macro_clock_iterms {[$iterm getInst] getName}]]
foreach name $macro_insts {
    set inst  [$block findInst $name]
    set pins  [lmap iterm $macro_clock_iterms {expr {[[$iterm getInst] getName] eq $name ? $iterm : [continue]}}]
    lassign [box_center [[lindex $pins 0] getBBox]] x y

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
    set parent [[$best findITerm A] getNet]

    set buffer_name "clkbuf_macro_[string map {. _} $name]"
    set buffer [odb::dbInst_create $block $macro_clock_master $buffer_name]
    set net [odb::dbNet_create $block "clknet_macro_[string map {. _} $name]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }

    # Placed beside the macro's pin edge, centred on the nearest M5 strap of
    # the core grid outside the halo: at the bare end of a row the rails feed
    # it from one side only, and two such buffers there dropped VSS by 0.82%.
    set box [$inst getBBox]
    set width [[$buffer getMaster] getWidth]
    if {[$inst getOrient] eq "MY"} {
        set edge_x [expr {[$box xMax] + int($macro_halo_x * $dbu)}]
        set strap_x [nearest_core_strap $edge_x $y east [expr {$width / 2}]]
    } else {
        set edge_x [expr {[$box xMin] - int($macro_halo_x * $dbu)}]
        set strap_x [nearest_core_strap $edge_x $y west [expr {$width / 2}]]
    }
    set buffer_x [expr {$strap_x - $width / 2}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s on %s beside %s, leaf %.1f um away" $name $buffer_name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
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

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement -max_displacement $cts_max_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage_summary 4_cts
save_stage 4_cts
