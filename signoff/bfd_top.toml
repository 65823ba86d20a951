# Decoder top level (bfd_top): configuration that follows the implementation
include = ["signoff/bfd_top.limits.toml", "signoff/bfd_top.power.toml"]
design  = "designs/bfd_top.json"

[files]
synth = "build/bfd_top/1_synth.v"
def   = "build/bfd_top/6_final.def"
gds   = "build/bfd_top/6_final.gds"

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
gds  = "build/bfd_core/6_final.gds"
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
from   = ["core_rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_regs.u_fabric_alive_sync.first_stage", "u_regs.u_fabric_assert_sync.first_stage"]
modes  = ["func", "mbist"]
reason = "fabric reset into two-flop synchronizers: on core_clk the view of the core halves of the handshakes, on hclk the assertion that reaches every hclk register but HREADYOUT and HRESP"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
modes  = ["func", "mbist"]
reason = "AHB-Lite bus reset, released on an hclk edge by the system and timed as an hclk input with the AHB budget (setup and hold into the register block, recovery and removal at HREADYOUT and HRESP); the other hclk registers reset synchronously while both hresetn and its copy from u_fabric_assert_sync are low, so its assertion reaches them on hclk edges only, and only the HREADYOUT and HRESP flops take it asynchronously"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode takes every reset straight from its port, bypassing the synchronizers, while both clocks run at 10 ns"

# ----------------------------------------------------------------------------
# Register block handshakes between hclk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_slave.access_req_q", "u_regs.u_agent.access_ack_q",
          "u_regs.u_agent.shadow_req_q", "u_regs.u_config.shadow_ack_q"]
reason = "request and acknowledge levels of the register access and shadow copy handshakes, each taken into a sync_2ff of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_slave.access_write_q", "u_regs.u_slave.access_write_data_q"]
reason = "write flag and CORE_ENABLE bits of an access, loaded by the slave no later than the edge that raises the request and held while it is high, with no reset, used by the agent only in the cycle that takes the request out of its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_slave.access_index_q"]
reason = "word index, held by the slave while its request is high, with no reset, used by the agent only in the cycle that takes the synchronized request (also the MBIST start decode)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_agent.access_error_q", "u_regs.u_agent.access_data_q"]
reason = "error flag and read word, loaded two core_clk edges before the acknowledge rises and not loaded again until the request has fallen, with no reset, so a core reset leaves them as they are, read by the slave only after that acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_config.shadow_q"]
reason = "configuration shadow, copied on the edge that raises the shadow acknowledge and then held, read for the CONFIG beats only while cfg_valid is high, which follows the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan inputs outside shift
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_core*.scan_in"]
modes  = ["func", "mbist"]
reason = "scan inputs are held by the tester outside shift, and with scan_en low no scan_in value reaches a register (the routed top is proved equal to the RTL, which reads none), so their setup is timed in shift only"

# ----------------------------------------------------------------------------
# Inputs that no register reads
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite bits that the slave needs not: HTRANS[0] only tells SEQ from NONSEQ, which it treats alike, and no register holds write-data bits 31 to 25"

# ----------------------------------------------------------------------------
# Test logic added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains and the partitions' scan flops are stitched by the layout flow"

# ----------------------------------------------------------------------------
# Core enable runs beside the locked testbench
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "bfd_enable_tb"
files    = ["tb/bfd_tb_pkg.sv", "tb/bfd_enable_tb.sv"]
plusargs = ["+test=enable_fabric", "+test=enable_lag"]
