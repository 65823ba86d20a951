# ============================================================================
# pdn.tcl : partition power grid with supply pins on M6
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

define_pdn_grid -name core_grid -voltage_domains CORE -pins M6

add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================

# M5 straps at half the core pitch cross the macros' M4 rails, so every rail
# is joined to the M6 straps above. The grid's halo stays inside the row
# halo, so the core straps still reach the last rail beside each macro.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
    -halo [list $macro_grid_halo 0]

add_pdn_stripe -grid macro_grid -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset

add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen
