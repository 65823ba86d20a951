# ============================================================================
# regions.tcl : placement regions for stations and units
# ============================================================================

# Regions and their groups from flow/top/regions.py. The DEF lists the
# instances by name, so their order in the database, which orders each
# group's members, is written beside it.
write_def $build_dir/2_floorplan_regions.def
set names [open $build_dir/2_floorplan_regions.insts w]
puts $names [join [lmap inst [$block getInsts] {$inst getName}] \n]
close $names
exec python3 flow/top/regions.py --def $build_dir/2_floorplan_regions.def \
    --insts $build_dir/2_floorplan_regions.insts --settings flow/top/settings.tcl \
    --lef {*}$::env(CELL_LEFS) $::env(PARTITION_LEF) --out $build_dir/2_floorplan_regions.tcl
source $build_dir/2_floorplan_regions.tcl
