# ============================================================================
# bfd_top.shift.sdc : decoder top level, shift mode
# ============================================================================

set sdc_mode shift
source constraints/bfd_top.sdc
