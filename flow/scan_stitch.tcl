# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ============================================================================

proc inst_center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ============================================================================
# Scan cells and their scan inputs
# ============================================================================

set scan_cells {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        set scan_input [$inst findITerm SI]
    } elseif {[string match DFFASRHQN* $master_name]} {
        set mux [$block findInst [$inst getName]_scan_mux]
        set scan_input [$mux findITerm B1]
    } else {
        continue
    }
    lassign [inst_center $inst] x y
    lappend scan_cells [list $x $y $inst $scan_input]
}

set cell_count [llength $scan_cells]
set chain_length [expr {int(ceil(double($cell_count) / $scan_chains))}]
if {$chain_length > $scan_chain_limit} {
    error "scan_stitch.tcl: $cell_count scan cells need chains of $chain_length, over $scan_chain_limit"
}

# ============================================================================
# Chain order
# ============================================================================

# Each chain takes one vertical stripe of the partition, so that no chain
# runs along the spine. It walks south down the west half of its stripe and
# back north up the east half, so it starts and ends near its pins on the
# outer edge.

set by_x [lsort -real -index 0 $scan_cells]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up   [lsort -real -index 1 [lrange $stripe $half end]]
    set order [concat $down $up]

    set last [lindex $order end 2]
    foreach pattern $chain_end_avoid {
        if {[string match $pattern [$last getName]] && [llength $order] > 1} {
            set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
            break
        }
    }
    lappend chains $order
}

# ============================================================================
# Stitching
# ============================================================================

set report [open $build_dir/reports/scan_chains.txt w]
set buffer_master [$db findMaster $scan_out_buffer]
set chain 0
foreach order $chains {
    set previous [port_net scan_in\[$chain\]]
    set position 0
    foreach entry $order {
        lassign $entry x y inst scan_input
        move_pin $scan_input $previous
        puts $report [format "%d %d %s" $chain $position [$inst getName]]
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            move_pin $output $previous
        }
        incr position
    }

    # The RTL ties each scan output low. The tie goes, and a buffer keeps the
    # port's load off the last flop's functional net.
    set out_net [port_net scan_out\[$chain\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buf_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [inst_center [lindex $order end 2]] x y
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    puts "Scan: chain $chain of [llength $order] cells"
    incr chain
}
close $report
global_connect
