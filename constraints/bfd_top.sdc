# ============================================================================
# bfd_top.sdc : decoder top-level constraints, all modes
# ============================================================================

if {![info exists sdc_mode]} {
    set sdc_mode func
}

# ============================================================================
# Clocks
# ============================================================================

set functional_core_period 667

# The fabric clock is 700 MHz (1,428 ps). The testbench runs it at 2.003
# core periods, 1,336 ps at 667 ps, so the fabric domain is timed at that
# shorter period and holds at 700 MHz as well.
set functional_fabric_period 1336

if {$sdc_mode eq "shift"} {
    set core_period   10000
    set fabric_period 10000
} else {
    set core_period   $functional_core_period
    set fabric_period $functional_fabric_period
}

create_clock -name core_clk -period $core_period   [get_ports core_clk]
create_clock -name hclk     -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk hclk}]

# ============================================================================
# Mode
# ============================================================================

# Shift holds both test pins high, so only the chains are timed at 10 ns.
# The functional and MBIST modes hold them low. MBIST differs from func only
# in the collar select, which is a register and not a port, so both modes
# time the same paths.
if {$sdc_mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
set_case_analysis $test_level [get_ports test_mode] ;# clock gates and reset bypass
set_case_analysis $test_level [get_ports scan_en]   ;# scan inputs of every flop

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit macros sit inside the partitions and ship a typical Liberty only.
# They are loaded only where the top is timed flat, so the 10% derate is set
# only where their library is present.
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    set typical_only [get_lib_cells -quiet */$macro]
    if {[llength $typical_only]} {
        set_timing_derate -early 0.90 -cell_delay $typical_only
        set_timing_derate -late  1.10 -cell_delay $typical_only
    }
}

# ============================================================================
# Loads and drivers
# ============================================================================

set_load 5 [all_outputs]

# The view writer folds the port driver into every arc, so a flow that writes
# timing views sets sdc_no_driver first.
if {![info exists sdc_no_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ============================================================================
# Port budgets
# ============================================================================

# The layout flow's repairs set port_margin. Its extraction and its sessions
# of two corners read the port paths up to 10 ps better than sign-off, so
# the repairs aim that much further on them. Sign-off and the reports take
# the budgets as they stand.
if {![info exists port_margin]} {
    set port_margin 0
}

source /opt/signoff/sdc.tcl
set outside_core   [at_mean_arrival core_clk]
set outside_fabric [at_mean_arrival hclk]

if {$sdc_mode eq "shift"} {
    set read_budget    3000
    set host_budget    3000
    set through_budget 3000
    set ahb_budget     3000
    set other_budget   3000
} else {
    set read_budget    [expr {285 + $port_margin}]
    set host_budget    [expr {320 + $port_margin}]
    set through_budget [expr {360 + $port_margin}]
    set ahb_budget     [expr {640 + $port_margin}]
    set other_budget   [expr {360 + $port_margin}]
}

# ----------------------------------------------------------------------------
# core_clk: flash read input (west)
# ----------------------------------------------------------------------------

set read_in [get_ports {rd_valid rd_data[*] rd_last}]
set_input_delay {*}$outside_core -max $read_budget $read_in
set_input_delay {*}$outside_core -min 0            $read_in
set_output_delay {*}$outside_core -max $read_budget [get_ports rd_ready]
set_output_delay {*}$outside_core -min 0            [get_ports rd_ready]

# ----------------------------------------------------------------------------
# core_clk: host output (east)
# ----------------------------------------------------------------------------

set host_out [get_ports {host_valid host_data[*] host_last host_status[*]}]
set_output_delay {*}$outside_core -max $host_budget $host_out
set_output_delay {*}$outside_core -min 0            $host_out
set_input_delay {*}$outside_core -max $host_budget [get_ports host_ready]
set_input_delay {*}$outside_core -min 0            [get_ports host_ready]

# ----------------------------------------------------------------------------
# core_clk: flash write pass-through (south in, north out)
# ----------------------------------------------------------------------------

set through_in [get_ports {fw_in_valid fw_in_tag[*] fw_in_data[*]}]
set_input_delay {*}$outside_core -max $through_budget $through_in
set_input_delay {*}$outside_core -min 0               $through_in
set through_out [get_ports {fw_out_valid fw_out_tag[*] fw_out_data[*]}]
set_output_delay {*}$outside_core -max $through_budget $through_out
set_output_delay {*}$outside_core -min 0               $through_out

# ----------------------------------------------------------------------------
# core_clk: reset, test and partition chains
# ----------------------------------------------------------------------------

# The layout flow gives the hclk registers the last two top chains, 78 and
# 79, so their scan ports are timed against hclk below.
set core_chain_in  {}
set core_chain_out {}
for {set chain 0} {$chain < 78} {incr chain} {
    lappend core_chain_in  "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set core_static [get_ports [concat {core_rst_n test_mode scan_en} $core_chain_in]]
set_input_delay {*}$outside_core -max $other_budget $core_static
set_input_delay {*}$outside_core -min 0             $core_static
set_output_delay {*}$outside_core -max $other_budget [get_ports $core_chain_out]
set_output_delay {*}$outside_core -min 0             [get_ports $core_chain_out]

# With scan_en held low no scan input reaches a register: the RTL reads no
# scan_in, and the routed netlist is proved equal to the RTL with scan_en at
# 0 (make top-equiv-final). Their setup is therefore timed only in shift.
# Hold stays, so that the layout repairs it for shift, where the partitions'
# first scan flops wait on their insertion delay.
if {$sdc_mode ne "shift"} {
    set_false_path -setup -from [get_ports {scan_in[*]}] ;# read only in shift, by proof
}

# ----------------------------------------------------------------------------
# hclk: AHB-Lite slave (west)
# ----------------------------------------------------------------------------

set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside_fabric -max $ahb_budget $ahb_in
set_input_delay {*}$outside_fabric -min 0           $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside_fabric -max $ahb_budget $ahb_out
set_output_delay {*}$outside_fabric -min 0           $ahb_out

# ----------------------------------------------------------------------------
# hclk: fabric reset
# ----------------------------------------------------------------------------

# The system releases hresetn on an hclk edge, as AHB-Lite requires, and the
# register block takes that release directly. It is therefore an AHB input
# with the AHB budget, and keeps setup and hold (recovery and removal at
# HREADYOUT and HRESP) into the hclk registers.
set_input_delay {*}$outside_fabric -max $ahb_budget [get_ports hresetn]
set_input_delay {*}$outside_fabric -min 0           [get_ports hresetn]

# ----------------------------------------------------------------------------
# hclk: top chains 78 and 79
# ----------------------------------------------------------------------------

set_input_delay {*}$outside_fabric -max $other_budget [get_ports {scan_in[78] scan_in[79]}]
set_input_delay {*}$outside_fabric -min 0             [get_ports {scan_in[78] scan_in[79]}]
set_output_delay {*}$outside_fabric -max $other_budget [get_ports {scan_out[78] scan_out[79]}]
set_output_delay {*}$outside_fabric -min 0             [get_ports {scan_out[78] scan_out[79]}]

# ============================================================================
# Reset ports
# ============================================================================

# The core reset asserts asynchronously and is released through a
# synchronizer in each domain, and it is held for at least eight hclk
# cycles. Its assertion is therefore bounded to one hclk period (of the
# mode: in shift, test_mode takes it straight from its port), through the
# reset synchronizers and the logic behind them, and has no hold check.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports core_rst_n] ;# asynchronous assertion, one hclk period
set_false_path -hold -from [get_ports core_rst_n]                               ;# board reset, no phase relation

# In core_clk, hresetn reaches only the first stage of
# u_regs.u_fabric_alive_sync. That path is bounded like the core reset.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk] ;# asynchronous to core_clk, one hclk period
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]                               ;# asynchronous to core_clk, no phase relation

# ============================================================================
# Crossings between hclk and core_clk
# ============================================================================

# The two clocks are asynchronous and meet only in the register block's
# handshakes: a request or acknowledge level into a two-flop synchronizer,
# and data held stable behind it. Each crossing register is bounded to one
# core_clk period without clock latency, so the data settles before the
# synchronized level that qualifies it, and has no hold check because no
# phase relation exists. Any other path between the clocks stays timed as
# synchronous, so an unlisted crossing shows as a failing path.
# A CORE_ENABLE write carries its flag and data bits beside the request.
# They are loaded no later than the edge that raises the request and held
# while it is high, so they take the same bound.
set fabric_to_core [get_cells {u_regs.u_slave.access_req_q* u_regs.u_slave.access_index_q*
                               u_regs.u_slave.access_write_q* u_regs.u_slave.access_write_data_q*
                               u_regs.u_config.shadow_ack_q* u_regs.u_config.shadow_q*}]
set core_to_fabric [get_cells {u_regs.u_agent.access_ack_q* u_regs.u_agent.access_error_q*
                               u_regs.u_agent.access_data_q* u_regs.u_agent.shadow_req_q*}]

set_max_delay $functional_core_period -ignore_clock_latency -from $fabric_to_core -to [get_clocks core_clk] ;# request, index, write and shadow
set_false_path -hold -from $fabric_to_core -to [get_clocks core_clk]                     ;# asynchronous, no phase relation
set_max_delay $functional_core_period -ignore_clock_latency -from $core_to_fabric -to [get_clocks hclk]     ;# acknowledge, error and read data
set_false_path -hold -from $core_to_fabric -to [get_clocks hclk]                         ;# asynchronous, no phase relation
