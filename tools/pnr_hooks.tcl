# ============================================================================
# pnr_hooks.tcl : router settings beyond the OpenROAD command set
# ============================================================================

# Effort of sizing, buffering and placement steps
set_effort normal
