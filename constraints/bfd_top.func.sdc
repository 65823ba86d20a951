# ============================================================================
# bfd_top.func.sdc : decoder top level, func mode
# ============================================================================

set sdc_mode func
source constraints/bfd_top.sdc
