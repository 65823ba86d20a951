# ============================================================================
# bfd_core.route.tcl : partition routing and finishing settings
# ============================================================================

# ============================================================================
# Global route
# ============================================================================

# Capacity kept back on every signal layer for the detailed router. At 0.25
# two gcell edges stayed a track short after every round. 0.20 left one
# once the control inputs got their buffers, 0.18 none.
set groute_adjustment  0.18

# Repair on global routes, with the same margins as after the tree
set groute_setup_margin 5
set groute_hold_margin  8

# Delay cells under the same setup margin as after the tree: from the
# repair here to the routed partition's extraction, macro input paths lost
# up to 33 ps in core-route-6 (u_hard0, 167.0 to 133.6 ps, timed on the
# placement estimate).
set groute_delay_setup_margin 70
set groute_max_displacement 20

# Detailed routing starts only from a global route without overflow and
# within this much of met setup timing at the slow corner.
set groute_setup_floor -10

# ============================================================================
# Detailed route
# ============================================================================

# M1 is reached only inside the cells' pins.
set droute_bottom_layer M2
set droute_top_layer    M6
set droute_seed         1

# ============================================================================
# Finishing
# ============================================================================

# Each Vt has its own fillers, since a gap takes the implant of its row.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
