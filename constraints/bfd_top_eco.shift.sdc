# ============================================================================
# bfd_top_eco.shift.sdc : ECO top level, shift mode
# ============================================================================

source constraints/bfd_top.shift.sdc
source constraints/bfd_top_eco.sdc
