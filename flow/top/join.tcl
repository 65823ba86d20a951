# ============================================================================
# join.tcl : added cells join the regions of the logic they serve
# ============================================================================

# Joins from flow/top/join.py, on the placement as it stands. The DEF lists
# the instances by name, so their order in the database, which the joining
# follows, is written beside it.
proc join_regions {} {
    global build_dir
    set block [ord::get_db_block]
    write_def $build_dir/3_place_join.def
    set names [open $build_dir/3_place_join.insts w]
    puts $names [join [lmap inst [$block getInsts] {$inst getName}] \n]
    close $names
    exec python3 flow/top/join.py --def $build_dir/3_place_join.def --insts $build_dir/3_place_join.insts \
        --settings flow/top/settings.tcl --lef {*}$::env(CELL_LEFS) $::env(PARTITION_LEF) \
        --out $build_dir/3_place_join.tcl
    source $build_dir/3_place_join.tcl
}
