# ============================================================================
# pdn.tcl : top power grid from the M9 bump straps down to the rows
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Mesh and rows
# ============================================================================

# M9 straps come in pairs a bump pitch apart, so every bump column lands on
# a strap of its own rail. The partitions block M1 to M6, where the grid
# stops at their edges.
define_pdn_grid -name top_grid -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid top_grid -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid top_grid -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid top_grid -layer M8 -width $strap_m8_width \
    -spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}] -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid top_grid -layer M9 -width $strap_m9_width \
    -spacing [expr {$bump_pitch / 2 - $strap_m9_width}] -pitch $bump_pitch \
    -offset [expr {$bump_offset - $strap_m9_width / 2}]

add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Partitions
# ============================================================================

# Each partition's M6 supply pins take vias from the M7 straps above.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
