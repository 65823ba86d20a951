# ============================================================================
# settings.tcl : top-level floorplan, grid, placement and scan settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Partition rows from west to east, north row first
set partition_master    bfd_core
set north_row           {u_core0 u_core1 u_core2 u_core3}
set south_row           {u_core4 u_core5 u_core6 u_core7}
set north_orientation   R0
set south_orientation   MX

set aspect_ratio        2.0
set spine_height        36.0
set edge_strip_height   6.0
set end_zone_width      18.0
set channel_limit       12.0

# Channels carry the pass-through and the straps only, so they stay under
# the limit, and the end zones get the width for the vertical traffic of
# the loader and the register block.
set channel_target      9.0

set site_name           asap7sc7p5t
set site_width          0.054
set row_height          0.27

# Partition origins stay on the M5 and M7 track grids, so the partitions'
# edge pins line up with the top's tracks in every copy.
set partition_x_grid    0.192

# ============================================================================
# Keep-outs
# ============================================================================

# Rows stop this far from a partition, which keeps its edge pins reachable.
set partition_halo_x    1.08
set partition_halo_y    0.54

# Channel rows would be shorter than the kit's tap span, so channels carry
# wires only.
set row_min_width       14.0

# ============================================================================
# Pins
# ============================================================================

set side_pin_layer      M4
set edge_pin_layer      M5
set side_pin_pitch      0.048
set side_pin_offset     0.012
set edge_pin_pitch      0.048
set edge_pin_offset     0.012

# Pass-through pins take every other M5 track over their channel.
set through_pin_step    2

# West edge from south to north: flash read beside the loader, clocks,
# resets and test controls at the spine, then AHB-Lite beside the register
# block and the top's own chains.
set west_south_ports    {rd_valid rd_ready rd_last rd_data*}
set west_spine_ports    {core_rst_n hresetn test_mode scan_en}
set west_clock_ports    {core_clk hclk}
set west_north_ports    {ahb_*}
set east_ports          {host_*}

# Pass-through groups by inner channel, as the stations split the bus
set through_groups {
    {fw_in_data[0:90]    fw_out_data[0:90]}
    {fw_in_data[91:181]  fw_out_data[91:181]}
    {fw_in_data[182:255] fw_out_data[182:255] fw_in_tag[0:14] fw_out_tag[0:14] fw_in_valid fw_out_valid}
}

set partition_chains    8
set top_chain_first     64
set top_chain_count     16
set fabric_clock        hclk
set fabric_chain_count  2

# ============================================================================
# Placement regions
# ============================================================================

# Station instances by group and stage
set station_pattern     {u_fw_s%d_g%d.*}

# Station boxes reach this far on each side of the channel centre in the
# edge strips, so each station stands under its own pins and its wires run
# straight up. Boxes reaching 12 um sent 43 wires sideways through the edge
# gcells, and at 6 um a south station's box was 98 to 103% full once the
# repair's buffers on its long wires had joined it. In the spine they stay
# within the channel's own width.
set station_strip_half  7.5

# Units by region. The west and east hops stand where the outer channels
# cross the spine, midway between end zone and hub. The broadcast hops and
# the state chains join the inner positions, so neither bus crosses the
# spine between hub and partition twice.
# The core reset synchronizer stands with the hub, so its release reaches
# both end zones within one cycle.
set west_units          {u_loader.* u_regs.* u_status.* u_west_rst.*}
set east_units          {u_unloader.* u_east_rst.*}
set hub_units           {u_hub.* u_mbist_seq.* u_result_mid.* u_core_rst_sync.*}
set west_hop_units      {u_load_hop.* u_west_hop.*}
set east_hop_units      {u_east_down.* u_east_up.*}
set position_units      {u_feed%1$d.* u_capture%1$d.* u_core_rst%1$d.* u_core_rst%2$d.*}
set position_extra      {1 {u_bc_hop_w.* u_chain_w.*} 2 {u_bc_hop_e.* u_chain_e.*}}

# The spine is tiled from west to east: end zone, position 0, west hops,
# position 1, hub, position 2, east hops, position 3, end zone. Hub and hops
# have fixed widths, the end zones reach a fixed way into the spine, and
# the positions take what is left. The gaps hold repeaters, which join no
# region.
set hub_half_width      30.0
set hop_half_width      16.0
set end_zone_reach      25.0
set region_gap          8.0
set station_spine_half  6.0

# Nets wider than this lead no cell into a region
set join_fanout_limit   24

# ============================================================================
# Taps
# ============================================================================

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# ============================================================================
# Power grid
# ============================================================================

set rail_width          0.018
set rail_pitch          0.54

set strap_m5_width      0.12
set strap_m5_spacing    0.072
set strap_m5_pitch      5.4
set strap_m5_offset     0.30

set strap_m6_width      0.288
set strap_m6_spacing    0.096
set strap_m6_pitch      10.8
set strap_m6_offset     0.513

set strap_m7_width      0.544
set strap_m7_spacing    0.256
set strap_m7_pitch      10.8
set strap_m7_offset     2.0

# Each partition draws its current through the M6 pins nearest its centre
# in sign-off's drop model, so a pair of M7 straps of the partition's own
# grid straddles that centre, and the others follow at the same pitch.
set partition_m7_width   0.544
set partition_m7_spacing 0.256
set partition_m7_pitch   5.4

# The top's M7 straps end half a micron short of each partition's north and
# south edges. Ending at the edge, a strap filled the gcell that straddles
# it, and a net that crossed a partition on M7 above the strap's column had
# no M7 left to reach the rows below (one overflow in the south strip).
set partition_grid_halo  {0 0.5 0 0.5}

# M8 and M9 carry power only. Straps of 1.6 um keep the 1.0 um spacing of
# wide metal, and each rail's bumps stand 36 um apart, the two rails
# staggered by half a pitch, so the 16 um pads keep 2 um between them.
set strap_m8_width      1.6
set strap_m8_spacing    1.0
set strap_m8_pitch      5.2
set strap_m8_offset     1.0
set strap_m9_width      1.6
set strap_m9_spacing    1.0
set strap_m9_pitch      5.2
set strap_m9_offset     1.0
set bump_pitch          36.0
set bump_size           16.0
set bump_offset         18.0

# Early drop run: each partition at the power of its own sign-off run
# (core-signoff-3), and the top's share of the static drop limit
set partition_power_mw  84.7
set drop_limit_pct      2.25
set supply_voltage      0.70

# Cut pitches that keep the stacked vias within the deck's spacing
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# ============================================================================
# Scan
# ============================================================================

set scan_port_enable    scan_en
set scan_mux_cell       AO22x1_ASAP7_75t_R
set scan_inverter_cell  INVx2_ASAP7_75t_R
set scan_chain_limit    800
set scan_out_buffer     BUFx2_ASAP7_75t_R
set chain_end_avoid     {*first_stage*}

# ============================================================================
# Spare cells
# ============================================================================

# The top's control registers reset asynchronously, so the second spare flop
# is one of theirs, with the scan swap's mux in front.
set spare_flop_masters  {SDFHx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R}
set spare_macro_halo_x  $partition_halo_x
set spare_macro_halo_y  $partition_halo_y
set spare_clear_regions {fw_s*}

# ============================================================================
# Placement
# ============================================================================

# Buffer between a port and logic, and the ports that keep none: clocks
# and the chains' ports, which get the stitch's own buffers
set port_buffer         BUFx2_ASAP7_75t_R
set unbuffered_ports    {core_clk hclk scan_in* scan_out*}

set place_density       0.45

# Band beside each partition's spine-facing pin row, and its highest density.
# The tightest gcells of the global route lay 7 to 12 um beside u_core5's
# row, just past a band of 4 um (110% in release 1.2, one M4 edge over with
# the gated partitions), so the band reaches 8 um.
set pin_row_band        8.0
set pin_row_density     30
set place_seed          1
set detail_max_displacement 40
set setup_margin        0

# Added cells this close to a region of their own logic join it
set join_distance       8.0

# ============================================================================
# Routing
# ============================================================================

set signal_layers       M2-M7
set clock_layers        M4-M7
set layer_adjustments   {M2 0.3 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# The horizontal buses run only in the spine, on M4 and M6, as long straight
# wires with few pins, so global routing keeps a small reserve there. M7
# keeps as small a one: the partitions' own M7 straps took a tenth of its
# tracks over the partitions, and a reserve of 0.15 left one M7 edge a
# track short at the north partitions' pin row, with M7 5% used in all.
# At 667 ps the repair buffers west of the hub left seven M2 edges one
# track short with a reserve of 0.25 (M2 17% used in all, every edge with
# free tracks), so M2 keeps 0.2. With the spare clusters, one M4 edge at
# x = 210 um, beside the hub, stayed a track short after the last round in
# three layouts (at y = 122 and 133 um, the spine's M4 at 22% in all, the
# edge with free tracks), so M4 keeps no reserve.
set route_layer_adjustments {M2 0.2 M3 0.25 M4 0.0 M5 0.15 M6 0.05 M7 0.05}

# ============================================================================
# Clock trees
# ============================================================================

# Buffers only, as in the partition. The trunk runs the length of the
# spine, so the clock routes on M4 to M7 and is estimated as M6 wire, with
# 40% less resistance than M5: the partitions' pins were then reached 50 ps
# sooner.
set cts_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer     BUFx16f_ASAP7_75t_R
set cts_wire_layer      M6

# The partitions' port budgets assume their registers within 30 ps of the
# mean arrival, so the top's tree is held to less than that.
set cts_max_skew        25

# Partition clock pins. The tree builder reaches a block's clock pin ahead
# of the registers by the clock tree path of the block's view. Given each
# partition's measured mean register insertion there, it left the eight
# pins 1 to 19 ps late against the top's register mean on its estimate, and
# it can't be told each copy apart. It is therefore given the mean plus a
# lead, which starts every pin early, and each pin is then delayed to the
# mean by its buffer's size and, where that is not enough, a buffer more.
set partition_clock_pin       core_clk
set partition_tree_lead       20
set partition_clock_tolerance 2
set partition_clock_buffers   2

# Clock pins brought to the register mean take these sizes. The slew limit
# keeps them within the tree's own slews at the slow corner.
set clock_tune_clock          core_clk
set clock_tune_corners        {SS FF}
set clock_tune_cells          {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
                               BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_tune_max_slew       40

# Port registers' clock on the routed top, within this much of the mean at
# both corners
set port_clock_tolerance 4

# A port leaf whose parent buffer stands farther than this (um, along x and
# y) is on a detour of the tree, where its grandparent stands nearer. The
# tree's ordinary parents stood within about 45 um of their leaves. The
# moved leaf takes up to this many buffers back to the mean.
set port_clock_detour         60
set port_clock_detour_buffers 3

set port_clock_inputs    {rd_valid rd_data[*] rd_last host_ready fw_in_valid fw_in_tag[*] fw_in_data[*]}
set port_clock_outputs   {rd_ready host_valid host_data[*] host_last host_status[*]
                          fw_out_valid fw_out_tag[*] fw_out_data[*]}

# Port budgets in the repairs. On top-route-18 the flow's extraction read
# the worst station input 5.1 ps above sign-off (+13.9 against +8.8 ps at
# SS) and single registers up to 8.1 ps above it, so the repairs aim 15 ps
# further on every port path, which keeps about 7 ps at sign-off.
set repair_port_margin  15

# Repair after the tree. Hold is repaired again on global routes and, with
# its margin, on the extracted wires, so no hold margin is kept here.
set cts_setup_margin    10
set cts_hold_margin     0

# Hold delay cells go only where setup keeps this much after them, as in
# the partition.
set cts_delay_setup_margin 70

# The input ports' nets take no delay cell. On release 1.4's global route
# the station inputs held 1.4 to 31 ps of setup at SS (median 15.9 ps) and
# from 3.9 ps of hold at FF, and the flash data inputs 2.8 to 41 ps of setup
# (median 20.5 ps), where HB1xp67, the smallest delay cell, adds about 52 ps
# at SS and 21 ps at FF. Given delay cells, the station inputs took 530 and
# left detailed routing at -2.5 ps of hold at FF, which the ECO couldn't mend.
set hold_delay_kept_nets {fw_in_* rd_valid rd_data* rd_last host_ready}

# Repair on global routes. The setup margin is the ECO's, for the same
# extraction gap.
# Estimated from the extraction rules, hold lost at most 6.3 ps from global
# to detailed routes, and 1.6 ps into the partitions' scan inputs (12 ps
# before), so global routing pads hold by 6 ps.
set groute_setup_margin 10
set groute_hold_margin  6
set groute_delay_setup_margin 70

# Detailed routing starts only from a global route without overflow and
# within this much of met setup timing at the slow corner.
set groute_setup_floor  -10

# ============================================================================
# Detailed route and finishing
# ============================================================================

# M1 is reached only inside the cells' pins, and M8 and M9 carry power.
set droute_bottom_layer M2
set droute_top_layer    M7
set droute_seed         1

set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# ECO on the routed top
# ============================================================================

# The last misses, read on the flow's extraction, are repaired with small
# margins so that only a few cells change and few nets are routed again.
# On top-route-18 that extraction read setup at SS 5.1 ps above sign-off's
# (95% of the near-critical registers within 6.5 ps, the worst 8.1 ps), so
# setup keeps 10. It read hold at FF at most 2.8 ps above sign-off at any
# register, and the outputs 6 to 7 ps below it. Flat timing, which takes a
# partition's register as the budgets' reference, read the worst hold at
# FF 1.4 ps below sign-off (+10.0 against +11.4 ps) and the pass-through
# outputs up to 19 ps below the top's own report, so hold keeps 12.
set eco_setup_margin     10
set eco_hold_margin      12

# The second pass, with the slow corner alone, only closes what still
# misses: at 10 ps it sped the stations' input paths past their hold at FF.
set eco_slow_setup_margin 0

# The third pass pads the ends that still lie within this much of hold on
# the flow's extraction. That extraction read the worst station input 4.6
# ps above the final one (+4.3 against -0.3 ps at FF), and registers at
# most 2.8 ps above sign-off's on top-route-18.
set eco_last_hold_margin 6

# Registers with less setup than this at SS after the second pass take no
# buffer in the third: a hold buffer adds 12 ps or more at SS, and the
# session of two corners reads setup at the ports 5 ps or more apart from
# the reports of one.
set eco_last_setup_room 20
set eco_max_displacement 10
