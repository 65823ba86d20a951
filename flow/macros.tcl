# ============================================================================
# macros.tcl : partition macro columns along the outer edges
# ============================================================================

# Positions from flow/macros.py, which reads the floorplan as it stands
write_def $build_dir/2_floorplan_macros.def
exec python3 flow/macros.py --def $build_dir/2_floorplan_macros.def --settings flow/settings/$level.floorplan.tcl \
    --lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) --out $build_dir/2_floorplan_macros.tcl
source $build_dir/2_floorplan_macros.tcl
