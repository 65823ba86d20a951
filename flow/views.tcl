# ============================================================================
# views.tcl : abstract and timing view of one corner
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)

read_physical_views
read_timing_views $corner

# The top's views take in the partition's abstract and its view of the corner.
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
    read_liberty $::env(PARTITION_LIB_$corner)
}
read_db $build_dir/$stage.odb

# The view writer counts the port driver into every arc, so the view is
# written without it, and the top adds its own drivers.
set sdc_no_driver 1
set ::clock_tree_built 1
read_mode_constraints func
read_spef $build_dir/$stage.spef

# The macro clock pins hang behind their gates on branches of their own,
# and the top balances its tree to the clock tree paths of this view. Those
# paths must describe the registers, because every partition port is
# registered at its edge and no port path runs through a macro, so the gated
# macro clocks are cut from this session.
set macro_clock_drivers [get_cells -quiet *clk_gate.u_driver]
if {$level eq "bfd_core" && [llength $macro_clock_drivers] != 12} {
    error "views: [llength $macro_clock_drivers] macro clock drivers found, 12 expected"
}
if {[llength $macro_clock_drivers]} {
    set_disable_timing $macro_clock_drivers
}

file mkdir $build_dir/views
write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib

# The router uses every layer up to the level's top routing layer, so the
# abstract blocks every layer that it occupies.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
