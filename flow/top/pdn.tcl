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

# The partitions block M1 to M6, where the grid stops at their edges.
define_pdn_grid -name top_grid -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid top_grid -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid top_grid -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid top_grid -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
    -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid top_grid -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
    -pitch $strap_m9_pitch -offset $strap_m9_offset

add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Partitions
# ============================================================================

# Each partition's M6 supply pins take vias from M7 straps of its own grid,
# placed from its outline so that a VDD and a VSS strap straddle its centre.
set partition_width [expr {[[[ord::get_db] findMaster $partition_master] getWidth] / \
    double([[ord::get_db_block] getDbUnitsPerMicron])}]
set partition_m7_first [expr {$partition_width / 2 - $partition_m7_spacing / 2 - $partition_m7_width}]
set partition_m7_offset [expr {fmod($partition_m7_first, $partition_m7_pitch)}]

define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $partition_master -starts_with POWER \
    -halo $partition_grid_halo
add_pdn_stripe -grid partition_grid -layer M7 -width $partition_m7_width -spacing $partition_m7_spacing \
    -pitch $partition_m7_pitch -offset $partition_m7_offset
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid partition_grid -layers {M7 M8}

pdngen
