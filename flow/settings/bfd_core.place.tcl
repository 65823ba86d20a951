# ============================================================================
# bfd_core.place.tcl : partition placement and scan stitching settings
# ============================================================================

# ============================================================================
# Global placement
# ============================================================================

set place_density      0.60
set place_seed         1

# ============================================================================
# Scan stitching
# ============================================================================

set scan_chains        8
set scan_chain_limit   800
set scan_out_buffer    BUFx2_ASAP7_75t_R

# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with its neighbour when it falls last.
set chain_end_avoid    {*sync*}

# ============================================================================
# Repair
# ============================================================================

set place_setup_margin 10

# ============================================================================
# Detailed placement
# ============================================================================

set detail_max_displacement 20
