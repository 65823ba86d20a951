# ============================================================================
# picture.tcl : layout picture of the partition from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Spare clusters
set spare_mark_gap   1.5
set spare_mark_width 0.6
source flow/spare_marks.tcl

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
