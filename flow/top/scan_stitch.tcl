# ============================================================================
# scan_stitch.tcl : top chains by clock domain, stitched by location
# ============================================================================

# Chains never cross a clock domain, so each domain gets chains of its own
# and none needs a lockup latch. Every chain takes one horizontal band of
# its domain's flops, runs east through the lower half of the band and back
# west through the upper half, so it starts and ends by its pins on the
# west edge.

proc inst_centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock port that drives a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach pin {CLK A} {
            set next [[$driver getInst] findITerm $pin]
            if {$next ne "NULL"} break
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# ============================================================================
# Scan cells by clock domain
# ============================================================================

set domains [dict create]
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
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan_stitch.tcl: no clock port found for [$inst getName]"
    }
    lassign [inst_centre $inst] x y
    dict lappend domains $clock [list $x $y $inst $scan_input]
}

# ============================================================================
# Chains per domain
# ============================================================================

# Each domain gets the chains that its length limit needs, and the spare
# chains go one by one to the domain with the longest chains.
set chain_counts [dict create]
set total 0
dict for {clock cells} $domains {
    set count [expr {int(ceil(double([llength $cells]) / $scan_chain_limit))}]
    dict set chain_counts $clock $count
    incr total $count
}
if {$total > $top_chain_count} {
    error "scan_stitch.tcl: $total chains needed, $top_chain_count pins"
}
for {} {$total < $top_chain_count} {incr total} {
    set longest ""
    set longest_length 0
    dict for {clock count} $chain_counts {
        set length [expr {double([llength [dict get $domains $clock]]) / $count}]
        if {$length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chain_counts $longest
}

set chains {}
foreach clock [lsort [dict keys $domains]] {
    set cells [lsort -real -index 1 [dict get $domains $clock]]
    set count [dict get $chain_counts $clock]
    set length [expr {int(ceil(double([llength $cells]) / $count))}]
    for {set index 0} {$index < $count} {incr index} {
        set band [lrange $cells [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        set half [expr {[llength $band] / 2}]
        set outward [lsort -real -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set homeward [lsort -real -decreasing -index 0 [lrange $band $half end]]
        set order [concat $outward $homeward]

        # The chain must not end on the first stage of a synchronizer.
        for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
            set avoided 0
            foreach pattern $chain_end_avoid {
                if {[string match $pattern [[lindex $order $last 2] getName]]} {
                    set avoided 1
                }
            }
            if {!$avoided} break
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list $clock $order]
    }
}

# ============================================================================
# Stitching
# ============================================================================

set report [open $build_dir/reports/scan_chains.txt w]
set buffer_master [$db findMaster $scan_out_buffer]
set chain $top_chain_first
foreach entry $chains {
    lassign $entry clock order
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach cell $order {
        lassign $cell x y inst scan_input
        $scan_input connect $previous
        puts $report [format "%d %s %d %s" $chain $clock $position [$inst getName]]
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            $output connect $previous
        }
        incr position
    }

    # The RTL ties each top scan output low. The tie goes, and a buffer keeps
    # the port's load off the last flop's functional net.
    set out_net [port_net "scan_out\[$chain\]"]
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
    lassign [inst_centre [lindex $order end 2]] x y
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    puts "Scan: chain $chain on $clock, [llength $order] cells"
    incr chain
}
close $report
global_connect
