# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh would hide the cells, so its wires leave this session's
# copy of the design before the picture is drawn.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Spare clusters
set spare_mark_gap   3.0
set spare_mark_width 1.5
source flow/spare_marks.tcl

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
