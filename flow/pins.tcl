# ============================================================================
# pins.tcl : spine-edge signal pins and outer-edge scan pins
# ============================================================================

# Pin slots from flow/pins.py, which reads the placed macros and the ports
write_def $build_dir/2_floorplan_pins.def
exec python3 flow/pins.py --def $build_dir/2_floorplan_pins.def --settings flow/settings/$level.floorplan.tcl \
    --lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) --out $build_dir/2_floorplan_pins.tcl
source $build_dir/2_floorplan_pins.tcl
