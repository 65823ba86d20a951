# ============================================================================
# bfd_core.sdc : flipping-core partition constraints, all modes
# ============================================================================

if {![info exists sdc_mode]} {
    set sdc_mode func
}

# ============================================================================
# Clock
# ============================================================================

if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 667
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift holds both test pins high, so only the chains are timed at 10 ns.
# The functional and MBIST modes hold them low, which takes the scan inputs
# of every flop and the forced-open clock gates out of the at-speed paths.
if {$sdc_mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
# The layout flow repairs all three modes in one pass, so it sets
# sdc_test_free and leaves both test pins and the collar select below free.
# Every path of every mode is then timed at the functional period.
if {![info exists sdc_test_free]} {
    set_case_analysis $test_level [get_ports test_mode] ;# clock gates and reset bypass
    set_case_analysis $test_level [get_ports scan_en]   ;# scan inputs of every flop
}

# The collar select is a register in each memory wrapper, so MBIST differs
# from func there and not at a port. Holding it gives each mode only its own
# paths into the macros: functional ones in func, collar ones in mbist, and
# neither collar path in shift, where test_mode holds MBIST idle. The flops
# have QN alone, so the held pin carries the inverted select.
if {$sdc_mode eq "mbist"} {
    set collar_select_n 0
} else {
    set collar_select_n 1
}
if {![info exists sdc_test_free]} {
    set_case_analysis $collar_select_n [get_pins u_*.collar_active*/QN] ;# collar select of each macro
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both kit macros ship a typical Liberty only, so their arcs take 10% each way
# at every corner in place of the 5% on characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Loads and drivers
# ============================================================================

set_load 5 [all_outputs]

# The view writer folds the port driver into every arc, so a flow that writes
# the partition's timing views sets sdc_no_driver first.
if {![info exists sdc_no_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ============================================================================
# Port budgets
# ============================================================================
#
# Every partition port is registered near its edge, so the partition needs
# the input buffer and a short wire to its edge register. The broadcast
# inputs also feed the LOAD and DEC decode into the macro port registers,
# one or two gates deep. The top keeps the time of its own spine register and
# about 200 um of repeated spine wire:
#
#   spine register clock to QN (DFFHQNx2, SS)      60 ps
#   two 100 um M4 segments, BUFx4 each             160 ps
#   5% late derate                                  11 ps
#   rounded up                                     250 ps
#
# An input therefore arrives 250 ps after the mean clock edge, which leaves
# the partition 397 ps to its registers after uncertainty at 667 ps. An output is
# given the same 250 ps for the wire and the setup of the top's receiver.
# In shift every port takes the top's 3 ns. The scan ports differ, below.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

if {$sdc_mode eq "shift"} {
    set port_budget 3000
} else {
    set port_budget 250
}

# Broadcast in
set broadcast_in [get_ports {bc_valid bc_kind[*] bc_addr[*] bc_data[*]}]
set_input_delay {*}$outside -max $port_budget $broadcast_in
set_input_delay {*}$outside -min 0            $broadcast_in

# Hub control
set control_in [get_ports {ctl_start ctl_stop ctl_resume ctl_send ctl_unload ctl_credit}]
set_input_delay {*}$outside -max $port_budget $control_in
set_input_delay {*}$outside -min 0            $control_in

# State out
set state_out [get_ports {st_valid st_addr[*] st_data[*]}]
set_output_delay {*}$outside -max $port_budget $state_out
set_output_delay {*}$outside -min 0            $state_out

# Status out
set status_out [get_ports {sts_boundary sts_iter[*] sts_weight[*] sts_done}]
set_output_delay {*}$outside -max $port_budget $status_out
set_output_delay {*}$outside -min 0            $status_out

# MBIST
set mbist_in [get_ports mbist_start]
set_input_delay {*}$outside -max $port_budget $mbist_in
set_input_delay {*}$outside -min 0            $mbist_in
set mbist_out [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -max $port_budget $mbist_out
set_output_delay {*}$outside -min 0            $mbist_out

# Reset, core index and test
set static_in [get_ports {rst_n core_id[*] test_mode scan_en}]
set_input_delay {*}$outside -max $port_budget $static_in
set_input_delay {*}$outside -min 0            $static_in

# Scan chains on the outer edge. They run straight to the top's scan ports
# through the 6 um edge strip, so in place of the spine figure they carry the
# top's 360 ps port budget, some 40 ps of strip wire and buffer, and the
# top's 20 ps of uncertainty.
if {$sdc_mode eq "shift"} {
    set scan_budget $port_budget
} else {
    set scan_budget 420
}
set scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_in
set_input_delay {*}$outside -min 0            $scan_in
set scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $scan_budget $scan_out
set_output_delay {*}$outside -min 0            $scan_out
