# ============================================================================
# bfd_core.mbist.sdc : flipping-core partition, mbist mode
# ============================================================================

set sdc_mode mbist
source constraints/bfd_core.sdc
