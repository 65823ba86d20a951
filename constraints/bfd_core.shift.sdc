# ============================================================================
# bfd_core.shift.sdc : flipping-core partition, shift mode
# ============================================================================

set sdc_mode shift
source constraints/bfd_core.sdc
