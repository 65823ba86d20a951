# ============================================================================
# scan_swap.tcl : mux-D scan flops in place of plain flops
# ============================================================================

set scan_enable   [port_net $scan_port_enable]
set swapped       0
set muxed         0
set enable_low    "NULL"

# The kit's SDFH has the pins of DFFHQN plus SE and SI, and the same QN
# function, so each plain flop is rebuilt under its own name. A flop with an
# asynchronous set or reset has no scan twin and gets a scan mux on its D pin.
# SI stays open until the chains are stitched after global placement.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]

    # ------------------------------------------------------------------------
    # Plain flop: swap for its scan twin of the same drive and Vt
    # ------------------------------------------------------------------------

    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        $scan setDoNotTouch $dont_touch
        incr swapped
        continue
    }

    # ------------------------------------------------------------------------
    # Flop with asynchronous set or reset: scan mux in front of D
    # ------------------------------------------------------------------------

    if {[regexp {^DFFASRHQN} $master_name]} {
        if {$enable_low eq "NULL"} {
            set enable_low [odb::dbNet_create $block ${scan_port_enable}_low]
            set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_cell] ${scan_port_enable}_low_inv]
            [$inverter findITerm A] connect $scan_enable
            [$inverter findITerm Y] connect $enable_low
        }
        set data_pin [$inst findITerm D]
        set data_net [$data_pin getNet]
        set muxed_net [odb::dbNet_create $block ${name}_scan_d]
        set mux [odb::dbInst_create $block [$db findMaster $scan_mux_cell] ${name}_scan_mux]
        $data_pin disconnect
        $data_pin connect $muxed_net
        [$mux findITerm A1] connect $data_net
        [$mux findITerm A2] connect $enable_low
        [$mux findITerm B2] connect $scan_enable
        [$mux findITerm Y]  connect $muxed_net
        incr muxed
    }
}

global_connect
puts "Scan: $swapped flops swapped, $muxed flops with asynchronous controls muxed"
