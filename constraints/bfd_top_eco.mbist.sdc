# ============================================================================
# bfd_top_eco.mbist.sdc : ECO top level, mbist mode
# ============================================================================

source constraints/bfd_top.mbist.sdc
source constraints/bfd_top_eco.sdc
