# ============================================================================
# bfd_top.mbist.sdc : decoder top level, mbist mode
# ============================================================================

set sdc_mode mbist
source constraints/bfd_top.sdc
