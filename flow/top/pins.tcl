# ============================================================================
# pins.tcl : top pins on the four die edges
# ============================================================================

# Pin slots from flow/top/pins.py, which reads the placed partitions and the
# ports
write_def $build_dir/2_floorplan_pins.def
exec python3 flow/top/pins.py --def $build_dir/2_floorplan_pins.def --settings flow/top/settings.tcl \
    --lef $::env(PARTITION_LEF) --out $build_dir/2_floorplan_pins.tcl
source $build_dir/2_floorplan_pins.tcl
