# ============================================================================
# reset_arrival.tcl : spread of the core reset's clear over the top
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)

read_physical_views
read_timing_views $corner
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB_$corner)
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_spef $build_dir/6_final.spef
read_mode_constraints func
read_spef $build_dir/6_final.spef

proc ps {value} {
    return [sta::time_sta_ui $value]
}

# Segments
# The clear of a core_clk register is timed only for its release, as a
# recovery and removal check from the reset flop that drives it. Each
# segment keeps that flop, the delay from its clock pin to the clear pin,
# and the register's own clock latency. The clear-to-output delay of a
# reset flop is taken as its clock-to-output delay.
set segments {}
foreach pin [get_pins -hierarchical */RESETN] {
    set name [get_full_name $pin]
    foreach delay {max min} {
        set end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
        if {$end eq "" || [get_name [$end endpoint_clock]] ne "core_clk"} {
            continue
        }
        set start [lindex [$end points] 0]
        set launch [get_full_name [$start pin]]
        if {[string match "core_rst_n*" $launch]} {
            continue
        }
        set tree [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
        set latency [expr {[ps [$end target_clk_arrival]] - [ps [$end target_clk_time]]}]
        dict set segments $name $delay [list [regsub {/[A-Z]+$} $launch ""] $tree $latency]
    }
}

# Time of the clear at a pin after the first synchronizer's output falls,
# walking back through the reset flops
proc assertion {name delay} {
    global segments memo
    if {[info exists memo($name,$delay)]} {
        return $memo($name,$delay)
    }
    if {![dict exists $segments $name $delay]} {
        return 0.0
    }
    lassign [dict get $segments $name $delay] flop tree latency
    set memo($name,$delay) [expr {[assertion $flop/RESETN $delay] + $tree}]
    return $memo($name,$delay)
}

# Report
# Each register's clear is counted against its own clock edge, late from
# the slow paths and early from the fast ones.
set handshake {u_regs.u_agent.answer_loaded_q* u_regs.u_agent.answer_settled_q* u_regs.u_agent.access_ack_q*}
set report [open $::env(REPORT) w]
set count 0
set latest_handshake ""
set earliest_other ""
dict for {name entry} $segments {
    if {![dict exists $entry max] || ![dict exists $entry min]} {
        continue
    }
    set late  [expr {[assertion $name max] - [lindex [dict get $entry max] 2]}]
    set early [expr {[assertion $name min] - [lindex [dict get $entry min] 2]}]
    puts $report [format "%-60s late %8.1f early %8.1f" $name $late $early]
    incr count
    set is_handshake 0
    foreach pattern $handshake {
        if {[string match $pattern $name]} {
            set is_handshake 1
        }
    }
    if {$is_handshake} {
        if {$latest_handshake eq "" || $late > [lindex $latest_handshake 1]} {
            set latest_handshake [list $name $late]
        }
    } elseif {$earliest_other eq "" || $early < [lindex $earliest_other 1]} {
        set earliest_other [list $name $early]
    }
}
if {$count == 0 || $latest_handshake eq "" || $earliest_other eq ""} {
    close $report
    error "reset_arrival: $count clear pins on core_clk, handshake or other registers missing"
}
set spread [expr {[lindex $latest_handshake 1] - [lindex $earliest_other 1]}]
set summary [format "reset arrival %s: %d clear pins on core_clk, handshake latest %.1f ps (%s), other earliest %.1f ps (%s), spread %.1f ps" \
    $corner $count [lindex $latest_handshake 1] [lindex $latest_handshake 0] \
    [lindex $earliest_other 1] [lindex $earliest_other 0] $spread]
puts $report $summary
close $report
puts $summary
if {$spread >= $::env(SPREAD_LIMIT)} {
    error "reset_arrival: spread $spread ps reaches the limit of $::env(SPREAD_LIMIT) ps"
}
