# ============================================================================
# bfd_core.cts.tcl : partition clock tree and repair settings
# ============================================================================

# ============================================================================
# Ports
# ============================================================================

set input_buffer       BUFx2_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

# Buffers only, so that every leaf keeps the root's polarity and a macro
# clock gate can be hung on any leaf of the register tree.
set cts_buffers        {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer    BUFx12f_ASAP7_75t_R

# Port registers must sit within 30 ps of the mean arrival at sign-off, so
# the tree is held to less than that.
set cts_max_skew       25

# The clock is estimated as M5 wire, where the platform's default would take
# about 2.7 times its resistance.
set cts_wire_layer     M5

# Clock pins of the macros, each driven by a buffer behind its own gate. The
# gates move from the clock root to the register tree.
set macro_clock_pins   {clk rclk wclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_R
set clock_gate_pins    {CLK GCLK}

# Each macro's gate branch is fed where its pins arrive nearest this far
# after the registers' mean at SS (late arrival, ps). Pins within 0 to 15 ps
# of the mean take few hold buffers at their inputs and keep the macro paths'
# capture time close to the registers'.
set macro_clock_offset 8

# ============================================================================
# Repair after the tree
# ============================================================================

# On core-route-6 the flow's extraction read setup at SS 6.3 ps below
# sign-off's (+26.8 against +33.2 ps), and 0.3 to 10.4 ps below it at each
# of 580 near-critical registers, never above.
set cts_setup_margin   5

# Sign-off adds the SDC's 8 ps of hold uncertainty. On core-route-6 the
# flow's extraction read hold at FF at most 2.7 ps above sign-off's at any
# register (1.1 ps at the worst, +10.2 against +9.7 ps), and flat timing at
# FF had no partition register among its 20 worst holds, so 8 ps keeps
# about 5 ps at sign-off.
set cts_hold_margin    8

# Hold delay cells go only where setup keeps this much after them. Macro
# input paths must keep 40 ps, and in core-route-6 they lost up to 28 ps
# from the placement estimate here to the routed partition's extraction
# (u_weak0, 181.0 to 152.9 ps).
set cts_delay_setup_margin 70

set cts_max_displacement 20
