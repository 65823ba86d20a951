# ============================================================================
# spare_marks.tcl : spare clusters outlined in a layout picture
# ============================================================================

# Each cluster of spare cells gets a ring on M9 around its cells, drawn as a
# special wire of a net that lives only in the picture's session. The
# partition routes no M9, and the top's supply mesh has left the session.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set mark_layer [[ord::get_db_tech] findLayer M9]
set mark_net   [odb::dbNet_create $block spare_marks]
$mark_net setSpecial
set mark_wire  [odb::dbSWire_create $mark_net ROUTED]
set gap   [expr {int($spare_mark_gap * $dbu)}]
set width [expr {int($spare_mark_width * $dbu)}]
dict for {cluster box} $clusters {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $gap}]
    set y0 [expr {$y0 - $gap}]
    set x1 [expr {$x1 + $gap}]
    set y1 [expr {$y1 + $gap}]
    odb::dbSBox_create $mark_wire $mark_layer $x0 $y0 $x1 [expr {$y0 + $width}] STRIPE
    odb::dbSBox_create $mark_wire $mark_layer $x0 [expr {$y1 - $width}] $x1 $y1 STRIPE
    odb::dbSBox_create $mark_wire $mark_layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
    odb::dbSBox_create $mark_wire $mark_layer [expr {$x1 - $width}] $y0 $x1 $y1 STRIPE
}
puts "Picture: [dict size $clusters] spare clusters outlined"
