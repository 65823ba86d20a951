# Flipping-core partition (bfd_core): configuration that follows the implementation
include = "signoff/bfd_core.limits.toml"
design  = "designs/bfd_core.json"

[files]
synth = "build/bfd_core/1_synth.v"
def   = "build/bfd_core/6_final.def"
gds   = "build/bfd_core/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfd_core.func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/bfd_core.mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfd_core.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The first rule that matches a port binds, so the chains come first. They
# run from the outer edge straight to the top's scan ports through
# the 6 um edge strip: the top's 360 ps port budget, about 40 ps of strip wire
# and buffer, and the top's 20 ps of uncertainty.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Every partition port is registered at its edge. The top keeps its spine
# register's clock to QN (60 ps at SS), two repeated 100 um M4 segments of
# the spine (160 ps) and a 5% late derate (11 ps), rounded up to 250 ps. The
# partition then has 397 ps from its pin to its edge register after 20 ps of
# uncertainty at 667 ps. An output gives the top the same 250 ps for its wire and the
# receiving register's setup.
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Shift takes the top's 3 ns on every port.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Test logic added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
