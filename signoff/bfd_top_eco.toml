# Decoder top level after the CORE_ENABLE ECO (bfd_top-eco)
include = ["signoff/bfd_top.limits.toml", "signoff/bfd_top.power.toml"]
name    = "bfd_top-eco"
design  = "designs/bfd_top_eco.json"

[files]
synth = "build/eco/1_synth.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfd_top_eco.func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/bfd_top_eco.mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfd_top_eco.shift.sdc"]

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
from   = ["core_rst_n", "hresetn"]
modes  = ["func", "mbist"]
reason = "board resets, asserted asynchronously and released by a synchronizer in each domain"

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
reason = "write flag and CORE_ENABLE bits of an access, loaded by the slave no later than the edge that raises the request and held while it is high, used by the agent only in the cycle that takes the request out of its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_slave.access_index_q"]
reason = "word index, held by the slave while its request is high, used by the agent only in the cycle that takes the synchronized request (also the MBIST start decode)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_agent.access_error_q", "u_regs.u_agent.access_data_q"]
reason = "error flag and read word, loaded on the edge that raises the acknowledge and held until the next request, read by the slave only after that acknowledge has passed its synchronizer"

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
# Frozen against release 1.1
# ----------------------------------------------------------------------------

# The ECO starts from the released top's routed layout. The except list
# holds the cells that the functional patch removes, as the ECO stage
# records them in build/eco/reports/frozen_except.toml.

[frozen]
start  = "build/bfd_top/6_final.def"
keep   = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "the functional patch removes the cells that only the replaced cones of the changed registers used; every other start cell keeps its place, fill is removed and placed again and counted apart, and the new flops join existing leaf nets of the clock tree, which keep does not hold"
except = [
    "_33773_", "_33774_", "_33776_", "_33777_", "_33778_", "_33779_",
    "_33782_", "_33783_", "_33785_", "_33786_", "_33787_", "_33788_",
    "_33789_", "_33790_", "_33791_", "_33792_", "_33793_", "_33794_",
    "_33795_", "_33796_", "_33797_", "_33798_", "_33799_", "_33800_",
    "_33801_", "_33802_", "_33803_", "_33804_", "_33805_", "_33806_",
    "_33807_", "_33808_", "_33809_", "_33810_", "_33811_", "_33812_",
    "_33813_", "_33814_", "_33815_", "_33816_", "_33817_", "_33818_",
    "_33819_", "_33820_", "_33821_", "_33822_", "_33823_", "_33824_",
    "_33825_", "_33826_", "_33827_", "_33828_", "_33829_", "_33830_",
    "_33831_", "_33832_", "_33833_", "_33834_", "_33835_", "_33836_",
    "_33837_", "_33838_", "_33839_", "_33840_", "_33841_", "_33842_",
    "_33843_", "_33844_", "_33845_", "_33846_", "_33847_", "_33848_",
    "_33849_", "_33850_", "_33851_", "_33852_", "_33853_", "_33854_",
    "_33855_", "_33856_", "_33857_", "_33858_", "_39120_", "_39121_",
    "_39123_", "_39124_", "_39125_", "_39126_", "_39127_", "_39128_",
    "_39129_", "_39130_", "_39131_", "_39132_", "_39133_", "_39134_",
    "_39470_", "_39474_", "_39475_", "_39476_", "_39477_", "_39478_",
    "_39479_", "_39480_", "_39481_", "_39482_", "_39483_", "_41320_",
    "_41322_", "_41323_", "_41324_", "_41325_", "_41326_", "_41330_",
    "_41354_", "_41365_", "_41368_", "_41369_", "_41370_", "_41371_",
    "_41372_", "_41373_", "_41374_", "_41375_", "_41376_", "_41377_",
    "_41378_", "_41379_", "_41381_", "_41383_", "_41385_", "_41387_",
    "_41389_", "_41391_", "_41393_", "_41395_", "_41397_", "_41399_",
    "_41401_", "_41403_", "_41405_", "_41415_", "_41418_", "_41419_",
    "_41420_", "_41421_", "_41422_", "_41423_", "_41424_", "_41425_",
    "_41427_", "_41428_", "_41430_", "_41432_", "_41434_", "_41436_",
    "_41438_", "_41440_", "_41442_", "_41444_", "_41446_", "_41448_",
    "_41450_", "_41452_", "_41463_", "_41466_", "_41467_", "_41468_",
    "_41469_", "_41470_", "_41471_", "_41472_", "_41473_", "_41474_",
    "_41475_", "_41476_", "_41477_", "_41479_", "_41481_", "_41483_",
    "_41485_", "_41487_", "_41489_", "_41491_", "_41493_", "_41495_",
    "_41497_", "_41499_", "_41501_", "_52118_", "_52119_", "_52120_",
    "_52121_", "_52124_", "_52125_", "_52126_", "_52127_", "_52128_",
    "_52129_", "_52130_", "_52131_", "_52132_", "_52133_", "_52134_",
    "_52135_", "_52136_", "_52137_", "_52138_", "_52140_", "_52141_",
    "_52142_", "_52143_", "_52144_", "_52145_", "_52146_", "_52147_",
    "_52148_", "_52149_", "_52150_", "_52151_", "_52152_", "_52159_",
    "_52160_", "_52161_", "_52162_", "_52163_", "_52164_", "_52165_",
    "_52166_", "_52167_", "_52168_", "_52169_", "_52170_", "_52171_",
    "_52172_", "_52173_", "_52174_", "_52175_", "_52176_", "_52177_",
    "_52178_", "_52179_", "_52223_", "_52224_", "_52225_", "_52226_",
    "_52227_", "_52228_", "_52229_", "_52230_", "_52266_", "_52271_",
    "_52272_", "_52273_", "_52274_", "_52275_", "_52276_", "_52277_",
    "_52278_", "_52279_", "_52280_", "_52281_", "_52282_", "_52283_",
    "_52312_", "_52327_", "_52328_", "_52329_", "_52330_", "_52331_",
    "_52332_", "_52333_", "_52334_", "_52416_", "_52417_", "_52421_",
    "_52422_", "_52423_", "_52424_", "_52425_", "_52426_", "_52427_",
    "_52428_", "_52429_", "_52430_", "_52431_", "_52432_", "_52433_",
    "_52434_", "_52435_", "_52436_", "load_slew18111", "load_slew18968", "load_slew19099",
    "load_slew21469", "load_slew24723", "load_slew25996", "load_slew25999", "load_slew26059", "load_slew27319",
    "load_slew27518", "load_slew27694", "remap11293", "remap11294", "remap11295", "remap11373",
    "remap11419", "remap11509", "remap11510", "remap11511", "remap11512", "remap11513",
    "remap11514", "remap11515", "remap11516", "remap11517", "remap11518", "remap11519",
    "remap11720", "remap11721", "remap11861", "remap11862", "remap12210", "remap12211",
    "remap12232"
]

# ----------------------------------------------------------------------------
# ECO targets, set before the layout run
# ----------------------------------------------------------------------------

# The functional patch adds 816 cells and removes 558 (1,374). The allowance
# of 150 repair cells covers about 24 buffers on the eight enable wires from
# the west end zone to the hub, 66 hold buffers on the new flops' inputs,
# 16 on the new enables' fan-out and 20 on existing nets that the new cones
# load (run record of the ECO). Fill is removed and placed again, and is not
# counted.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed"
max    = 1524

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
