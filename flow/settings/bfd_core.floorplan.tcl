# ============================================================================
# bfd_core.floorplan.tcl : partition floorplan, pin and power grid settings
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

# 384 rows clear the 100.8 um decision-macro column with room for its halo.
set core_height        103.68
set target_utilization 0.64

# Clock tree, repair and hold buffers still to come after placement, counted
# into the outline so that the routed partition lands near its target.
set layout_growth      0.10

set core_margin        0.54
set site_name          asap7sc7p5t
set site_width         0.054

# Fixed at RTL freeze, so that the top's floorplan keeps one outline: the
# counted cells asked for this width, and the routed partition came out at
# 63.7% (the specification's section on the partition outline).
set fixed_core_width   108.324

# Signals route on M2 to M6 and the clock on M4 to M6, below the top's M7.
set signal_layers      M2-M6
set clock_layers       M4-M6

# ============================================================================
# Macros
# ============================================================================

# Halo kept free of rows around every macro, and the routing channel west of
# each macro on the north edge, where its pins face.
set macro_halo_x       2.0
set macro_halo_y       1.08
set pin_channel        6.0

# The channel macro's lowest read pin lies 48 nm above its bottom edge, so in
# an abutted column the router can't reach it without touching the macro
# below. A gap of 20 M4 tracks between the east column's macros leaves room.
set macro_stack_gap    0.96

# Row pieces shorter than this beside a macro would get no tap, so they go.
set row_min_width      14.0

# ============================================================================
# Taps
# ============================================================================

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ============================================================================
# Pins
# ============================================================================

set pin_layer          M5
set pin_edge_margin    2.0
set clock_pin_gap      1.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.018
set rail_pitch         0.54
set strap_m5_width     0.12
set strap_m5_spacing   0.072
set strap_m5_pitch     5.4
set strap_m5_offset    0.300
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     5.4
set strap_m6_offset    0.513
set macro_strap_pitch  2.7
set macro_strap_offset 1.0
set macro_grid_halo    0.5

# ============================================================================
# Scan
# ============================================================================

set scan_port_enable   scan_en
set scan_mux_cell      AO22x1_ASAP7_75t_R
set scan_inverter_cell INVx2_ASAP7_75t_R

# ============================================================================
# Spare cells
# ============================================================================

# Registers here reset synchronously, so both spare flops are scan flops.
set spare_flop_masters  {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_macro_halo_x  $macro_halo_x
set spare_macro_halo_y  $macro_halo_y
set spare_clear_boxes   {}
set spare_clear_regions {}
