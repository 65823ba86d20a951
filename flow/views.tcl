# ============================================================================
# views.tcl : partition abstract and timing view of one corner
# ============================================================================

source flow/common.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)

read_physical_views
read_timing_views $corner
read_db $build_dir/$stage.odb

# The view writer counts the port driver into every arc, so the view is
# written without it, and the top adds its own drivers.
set sdc_no_driver 1
set ::clock_tree_built 1
read_mode_constraints func
read_spef $build_dir/$stage.spef

file mkdir $build_dir/views
write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib

# The router uses M1 to M6 over the whole partition, so the abstract blocks
# every layer that it occupies.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
