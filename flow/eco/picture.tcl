# ============================================================================
# picture.tcl : ECO top's layout with the patch's cells marked
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# A cell is a few pixels wide at this resolution, so each added cell gets an
# obstruction a few microns wide on the top metal, which carries nothing
# once the supply mesh is gone and is drawn over every other layer.
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer $::env(PICTURE_LAYER)]
set mark [expr {round($::env(PICTURE_MARK) * $dbu)}]
set stream [open $::env(PICTURE_CHANGES)]
foreach line [split [read $stream] "\n"] {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "added"} continue
    set name [lindex $fields 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture.tcl: no cell $name in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $layer [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]
}
close $stream

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
