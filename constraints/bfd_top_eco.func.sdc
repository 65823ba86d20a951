# ============================================================================
# bfd_top_eco.func.sdc : ECO top level, func mode
# ============================================================================

source constraints/bfd_top.func.sdc
source constraints/bfd_top_eco.sdc
