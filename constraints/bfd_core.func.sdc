# ============================================================================
# bfd_core.func.sdc : flipping-core partition, func mode
# ============================================================================

set sdc_mode func
source constraints/bfd_core.sdc
