# ============================================================================
# scan_stitch.tcl : top chains by clock domain, stitched by location
# ============================================================================

# Chains never cross a clock domain, so each domain gets chains of its own
# and none needs a lockup latch.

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
# Scan cells by clock domain and zone
# ============================================================================

# Chains stay within one zone, so no hop runs between the end zones across
# the die. The west end zone and the edge strips of the stations take
# chains of their own. The spine and the east end zone share theirs, each
# chain running out along the spine, through the east end zone and back.
set partition_left   {}
set partition_right  {}
set partition_bottom {}
set partition_top    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend partition_left   [expr {double([$box xMin]) / $dbu}]
    lappend partition_right  [expr {double([$box xMax]) / $dbu}]
    lappend partition_bottom [expr {double([$box yMin]) / $dbu}]
    lappend partition_top    [expr {double([$box yMax]) / $dbu}]
}
set partition_left   [tcl::mathfunc::min {*}$partition_left]
set partition_right  [tcl::mathfunc::max {*}$partition_right]
set partition_bottom [tcl::mathfunc::min {*}$partition_bottom]
set partition_top    [tcl::mathfunc::max {*}$partition_top]

# A cell of no group is classed by where it stands, so a spare flop in an
# edge strip joins that strip's chain and not a spine chain across a
# partition row.
proc scan_zone {inst x y} {
    global partition_left partition_right partition_bottom partition_top
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
    if {$group_name eq "west_zone" || ($group_name eq "" && $x < $partition_left)} {
        return west
    }
    if {[regexp {^fw_s[13]_} $group_name]} {
        return edge
    }
    if {$group_name eq "" && $x <= $partition_right && ($y < $partition_bottom || $y > $partition_top)} {
        return edge
    }
    if {$group_name eq "east_zone" || ($group_name eq "" && $x > $partition_right)} {
        return east
    }
    return spine
}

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
    set zone [scan_zone $inst $x $y]
    set key [list $clock [expr {$zone eq "east" ? "spine" : $zone}]]
    dict lappend domains $key [list $x $y $inst $scan_input $zone]
}

# ============================================================================
# Chains per domain and zone
# ============================================================================

# Each group gets the chains that its length limit needs, and the spare
# chains go one by one to the group with the longest chains. The fabric
# clock's chain ports are fixed in the constraints, so its count is too.
set chain_counts [dict create]
set total 0
dict for {key cells} $domains {
    set count [expr {int(ceil(double([llength $cells]) / $scan_chain_limit))}]
    if {[lindex $key 0] eq $fabric_clock} {
        if {$count > $fabric_chain_count} {
            error "scan_stitch.tcl: $fabric_clock needs $count chains, has $fabric_chain_count"
        }
        set count $fabric_chain_count
    }
    dict set chain_counts $key $count
    incr total $count
}
if {$total > $top_chain_count} {
    error "scan_stitch.tcl: $total chains needed, $top_chain_count pins"
}
for {} {$total < $top_chain_count} {incr total} {
    set longest ""
    set longest_length 0
    dict for {key count} $chain_counts {
        if {[lindex $key 0] eq $fabric_clock} continue
        set length [expr {double([llength [dict get $domains $key]]) / $count}]
        if {$length > $longest_length} {
            set longest $key
            set longest_length $length
        }
    }
    dict incr chain_counts $longest
}

# A band runs east through its lower half and back west through its upper
# half, so it starts and ends at its west end.
proc serpentine {band} {
    set band [lsort -real -index 1 $band]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -real -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -real -decreasing -index 0 [lrange $band $half end]]
    concat $outward $homeward
}

proc bands {cells count} {
    set cells [lsort -real -index 1 $cells]
    set length [expr {int(ceil(double([llength $cells]) / $count))}]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        lappend result [lrange $cells [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    }
    return $result
}

set chains {}
foreach key [lsort -index 0 [dict keys $domains]] {
    lassign $key clock zone
    set cells [dict get $domains $key]
    set count [dict get $chain_counts $key]
    set spine_cells [lmap cell $cells {expr {[lindex $cell 4] ne "east" ? $cell : [continue]}}]
    set east_cells  [lmap cell $cells {expr {[lindex $cell 4] eq "east" ? $cell : [continue]}}]
    set spine_bands [bands $spine_cells $count]
    set east_bands  [bands $east_cells $count]
    for {set index 0} {$index < $count} {incr index} {
        set order [serpentine [lindex $spine_bands $index]]
        set east_band [lindex $east_bands $index]
        if {[llength $east_band]} {
            set half [expr {[llength $order] / 2}]
            set order [concat [lrange $order 0 [expr {$half - 1}]] [serpentine $east_band] \
                [lrange $order $half end]]
        }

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

# The constraints time the last chains against the fabric clock, so its
# chains must be exactly those.
set fabric_chains [lsearch -all -index 0 $chains $fabric_clock]
set fabric_expected {}
for {set index [expr {[llength $chains] - [llength $fabric_chains]}]} {$index < [llength $chains]} {incr index} {
    lappend fabric_expected $index
}
if {$fabric_chains ne $fabric_expected || [llength $fabric_chains] != $fabric_chain_count} {
    error "scan_stitch.tcl: $fabric_clock chains at $fabric_chains, expected the last $fabric_chain_count"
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
        move_pin $scan_input $previous
        puts $report [format "%d %s %d %s" $chain $clock $position [$inst getName]]
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            move_pin $output $previous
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
