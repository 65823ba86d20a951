# Decoder top level (bfd_top): configuration that follows the implementation
include = "signoff/bfd_top.limits.toml"
design  = "designs/bfd_top.json"

[files]
synth = "build/bfd_top/1_synth.v"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfd_top.func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/bfd_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfd_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partition and the macros inside it
# ----------------------------------------------------------------------------

[[macro]]
name = "bfd_core"
lef  = "build/bfd_core/views/bfd_core.lef"
lib  = { slow = "build/bfd_core/views/bfd_core_SS.lib", typical = "build/bfd_core/views/bfd_core_TT.lib", fast = "build/bfd_core/views/bfd_core_FF.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
modes  = ["func", "mbist"]
reason = "board resets, asserted asynchronously and released by a synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode takes every reset straight from its port, bypassing the synchronizers, while both clocks run at 10 ns"

# ----------------------------------------------------------------------------
# Test logic added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains and the partitions' scan flops are stitched by the layout flow"
