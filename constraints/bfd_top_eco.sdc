# ============================================================================
# bfd_top_eco.sdc : CORE_ENABLE ECO additions to the top constraints
# ============================================================================

# ============================================================================
# Crossings between hclk and core_clk
# ============================================================================

# A CORE_ENABLE write carries its flag and data bits from the slave to the
# agent beside the access request. They are loaded no later than the edge
# that raises the request and held while it is high, so they take the bound
# and the missing hold check of the released crossing registers.
set fabric_to_core_write [get_cells {u_regs.u_slave.access_write_q* u_regs.u_slave.access_write_data_q*}]

set_max_delay 714 -ignore_clock_latency -from $fabric_to_core_write -to [get_clocks core_clk] ;# write flag and data
set_false_path -hold -from $fabric_to_core_write -to [get_clocks core_clk]                     ;# asynchronous, no phase relation
