# ============================================================================
# spares.tcl : spare cell clusters fixed in free row space
# ============================================================================

# The level's settings give spare_flop_masters, and spare_clear_boxes (um)
# and spare_clear_regions for space that must stay free beyond the placed
# cells, blockages and macro halos.

set spare_plan  flow/spares/$level.tsv
set spare_limit [expr {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) ne "" ? $::env(SPARE_CLUSTERS) : -1}]

# ============================================================================
# Plan
# ============================================================================

set clusters {}
set plan [open $spare_plan]
set header ""
while {[gets $plan line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {$header eq ""} {
        set header $fields
        if {$header ne {cluster x_um y_um clock}} {
            error "spares.tcl: $spare_plan has header '$header'"
        }
        continue
    }
    if {[llength $fields] != 4 || ![regexp {^spare_\d+_\d+$} [lindex $fields 0]]} {
        error "spares.tcl: $spare_plan has the line '$line'"
    }
    lappend clusters $fields
}
close $plan
if {$spare_limit >= 0} {
    set clusters [lrange $clusters 0 [expr {$spare_limit - 1}]]
}

# ============================================================================
# Cluster contents
# ============================================================================

# Name, master and the pins held at a tie. Every logic input goes low, which
# leaves each output at a defined level (INV, NAND, NOR, AOI and OAI high,
# XOR, AO and BUF low), so no input needs the high tie.
set spare_cells [list \
    {inv0   INVx2_ASAP7_75t_R    {A}} \
    {inv1   INVx2_ASAP7_75t_R    {A}} \
    {nand0  NAND2x1_ASAP7_75t_R  {A B}} \
    {nand1  NAND2x1_ASAP7_75t_R  {A B}} \
    {nor0   NOR2x1_ASAP7_75t_R   {A B}} \
    {nor1   NOR2x1_ASAP7_75t_R   {A B}} \
    {aoi22  AOI22xp5_ASAP7_75t_R {A1 A2 B1 B2}} \
    {oai22  OAI22xp5_ASAP7_75t_R {A1 A2 B1 B2}} \
    {xor2   XOR2xp5_ASAP7_75t_R  {A B}} \
    {ao22   AO22x1_ASAP7_75t_R   {A1 A2 B1 B2}} \
    {buf    BUFx4f_ASAP7_75t_R   {A}} \
    [list flop0 [lindex $spare_flop_masters 0] {}] \
    [list flop1 [lindex $spare_flop_masters 1] {}]]

set scan_enable [port_net $scan_port_enable]

# A flop with asynchronous controls takes the scan swap's mux and shares its
# inverted scan enable.
proc scan_enable_low {} {
    global block db scan_port_enable scan_inverter_cell scan_enable
    set net [$block findNet ${scan_port_enable}_low]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${scan_port_enable}_low]
        set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_cell] ${scan_port_enable}_low_inv]
        [$inverter findITerm A] connect $scan_enable
        [$inverter findITerm Y] connect $net
    }
    return $net
}

# ============================================================================
# Free row space
# ============================================================================

proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# Boxes that no cluster may touch: placed cells, hard blockages, the level's
# clear boxes and regions, and macros with their halos
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set margin_x 0
    set margin_y 0
    if {[[$inst getMaster] isBlock]} {
        set margin_x [to_dbu $spare_macro_halo_x]
        set margin_y [to_dbu $spare_macro_halo_y]
    }
    lappend blocked [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $spare_clear_boxes {
    lappend blocked [lmap value $box {to_dbu $value}]
}
foreach region [$block getRegions] {
    foreach pattern $spare_clear_regions {
        if {[string match $pattern [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Rows by their lower edge, each with its pieces: {x1 x2 site_width orient top}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex [dict get $rows [lindex $row_ys 0]] 0 4] - [lindex $row_ys 0]}]

# Blocked x intervals of each row
set row_cuts [dict create]
proc block_box {box} {
    global row_ys row_height row_cuts
    lassign $box x1 y1 x2 y2
    set index [expr {max(0, [lsearch -integer -sorted -bisect $row_ys [expr {$y1 - $row_height}]])}]
    foreach y [lrange $row_ys $index end] {
        if {$y >= $y2} break
        if {$y + $row_height > $y1} {
            dict lappend row_cuts $y [list $x1 $x2]
        }
    }
}
foreach box $blocked {
    block_box $box
}

# Free spans of one row, {x1 x2 origin step orient}: its pieces less every
# blocked interval
proc free_spans {y} {
    global rows row_cuts
    set cuts [expr {[dict exists $row_cuts $y] ? [lsort -integer -index 0 [dict get $row_cuts $y]] : {}}]
    set spans {}
    foreach piece [dict get $rows $y] {
        lassign $piece x1 x2 step orient
        set start $x1
        foreach cut $cuts {
            lassign $cut cx1 cx2
            if {$cx2 <= $x1 || $cx1 >= $x2} continue
            if {$cx1 > $start} {
                lappend spans [list $start $cx1 $x1 $step $orient]
            }
            set start [expr {max($start, $cx2)}]
        }
        if {$start < $x2} {
            lappend spans [list $start $x2 $x1 $step $orient]
        }
    }
    return $spans
}

# ============================================================================
# Placement of each cluster
# ============================================================================

# A cluster takes two neighbouring rows, its cells split so that both rows
# come out about equally long, and starts at one x in both. The pair whose
# cluster centre lies nearest the target wins.
proc cluster_rows {cells} {
    global db
    set lower {}
    set upper {}
    set lower_width 0
    set upper_width 0
    foreach cell $cells {
        set width [[$db findMaster [lindex $cell 1]] getWidth]
        if {$lower_width <= $upper_width} {
            lappend lower $cell
            incr lower_width $width
        } else {
            lappend upper $cell
            incr upper_width $width
        }
    }
    list $lower $lower_width $upper $upper_width
}

proc snap_to_site {x origin step mode} {
    set sites [expr {double($x - $origin) / $step}]
    set sites [expr {$mode eq "up" ? ceil($sites) : floor($sites)}]
    expr {$origin + int($sites) * $step}
}

proc find_place {target_x target_y lower_width upper_width} {
    global rows
    set width [expr {max($lower_width, $upper_width)}]
    set best ""
    set best_cost Inf
    set pairs {}
    dict for {y pieces} $rows {
        set top [lindex $pieces 0 4]
        if {[dict exists $rows $top]} {
            lappend pairs [list [expr {abs($top - $target_y)}] $y $top]
        }
    }
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair dy y top
        if {$dy >= $best_cost} break
        set high_spans [free_spans $top]
        foreach low [free_spans $y] {
            lassign $low a1 b1 origin step
            foreach high $high_spans {
                lassign $high a2 b2 origin2 step2
                if {($origin2 - $origin) % $step} continue
                set left  [snap_to_site [expr {max($a1, $a2)}] $origin $step up]
                set right [snap_to_site [expr {min($b1 - $lower_width, $b2 - $upper_width)}] $origin $step down]
                if {$left > $right} continue
                set x [snap_to_site [expr {$target_x - $width / 2.0}] $origin $step down]
                set x [expr {min(max($x, $left), $right)}]
                set cost [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $x $y $top]
                }
            }
        }
    }
    list $best $best_cost
}

proc make_spare {name master} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares.tcl: can't make $name of $master"
    }
    return $inst
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares.tcl: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/spares.tsv w]
puts $report [join {instance master x_um y_um orient} \t]
set cluster_lines {}
set spare_insts {}
set spare_nets {}
set spare_area 0.0

foreach entry $clusters {
    lassign $entry cluster target_x target_y clock
    set clock_net [port_net $clock]

    # ------------------------------------------------------------------------
    # Cells, ties and connections
    # ------------------------------------------------------------------------

    set low_net  [odb::dbNet_create $block ${cluster}_lo]
    set high_net [odb::dbNet_create $block ${cluster}_hi]
    set tie_low  [make_spare ${cluster}_tielo TIELOx1_ASAP7_75t_R]
    set tie_high [make_spare ${cluster}_tiehi TIEHIx1_ASAP7_75t_R]
    connect_pin $tie_low L $low_net
    connect_pin $tie_high H $high_net

    set cells [list [list tielo TIELOx1_ASAP7_75t_R $tie_low] [list tiehi TIEHIx1_ASAP7_75t_R $tie_high]]
    foreach cell $spare_cells {
        lassign $cell suffix master pins
        set inst [make_spare ${cluster}_$suffix $master]
        foreach pin $pins {
            connect_pin $inst $pin $low_net
        }
        switch -glob $master {
            SDFH* {
                connect_pin $inst D   $low_net
                connect_pin $inst SE  $scan_enable
                connect_pin $inst CLK $clock_net
            }
            DFFASRHQN* {
                # D through the scan mux, as the scan swap builds it, with the
                # functional input on the low tie. SI reaches B1 in the stitch.
                set mux [make_spare ${cluster}_${suffix}_scan_mux $scan_mux_cell]
                set muxed_net [odb::dbNet_create $block ${cluster}_${suffix}_scan_d]
                connect_pin $mux A1 $low_net
                connect_pin $mux A2 [scan_enable_low]
                connect_pin $mux B2 $scan_enable
                connect_pin $mux Y  $muxed_net
                connect_pin $inst D $muxed_net
                connect_pin $inst SETN   $high_net
                connect_pin $inst RESETN $high_net
                connect_pin $inst CLK    $clock_net
                lappend spare_nets $muxed_net
                lappend cells [list ${suffix}_scan_mux $scan_mux_cell $mux]
            }
        }
        lappend cells [list $suffix $master $inst]
    }

    # ------------------------------------------------------------------------
    # Rows
    # ------------------------------------------------------------------------

    lassign [cluster_rows $cells] lower lower_width upper upper_width
    lassign [find_place [to_dbu $target_x] [to_dbu $target_y] $lower_width $upper_width] place cost
    if {$place eq ""} {
        error "spares.tcl: no free rows for $cluster"
    }
    lassign $place x y top
    foreach {row_y row_cells} [list $y $lower $top $upper] {
        set orient [lindex [dict get $rows $row_y] 0 3]
        set cell_x $x
        foreach cell $row_cells {
            set inst [lindex $cell 2]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus LOCKED
            set box [$inst getBBox]
            block_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
                [expr {double($cell_x) / $dbu}] [expr {double($row_y) / $dbu}] $orient]
            set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
            lappend spare_insts $inst
        }
    }
    lappend spare_nets $low_net $high_net
    set width [expr {max($lower_width, $upper_width)}]
    lappend cluster_lines [format "# cluster\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $cluster $clock $target_x $target_y \
        [expr {double($x + $width / 2.0) / $dbu}] [expr {double($top) / $dbu}] [expr {$cost / $dbu}]]
    puts [format "Spares: %s at %.2f %.2f, %.2f um from its target" $cluster \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$cost / $dbu}]]
}

# ============================================================================
# Freeze
# ============================================================================

# LOCKED is the database's strongest fixed state, written FIXED to the DEF,
# which no placer or legalizer moves.

# The stitch and the tree builder still connect the flops' SI, QN and CLK,
# so each clears and restores dont_touch around its own connections.
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

puts $report "# cluster\tname\tclock\ttarget_x_um\ttarget_y_um\tcentre_x_um\tcentre_y_um\tdistance_um"
puts $report [join $cluster_lines \n]
close $report
global_connect
puts [format "Spares: %d clusters, %d cells, %.2f um2" [llength $clusters] [llength $spare_insts] $spare_area]
