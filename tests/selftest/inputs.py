# ============================================================================
# inputs.py : small broken inputs for the checks' self-test
# ============================================================================

import glob
import json
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from simulate import core_period_ns  # noqa: E402

CORE_PORTS = [
    ("input", "core_clk", 1), ("input", "rst_n", 1), ("input", "core_id", 3), ("input", "test_mode", 1),
    ("input", "scan_en", 1), ("input", "scan_in", 8), ("output", "scan_out", 8), ("input", "bc_valid", 1),
    ("input", "bc_kind", 3), ("input", "bc_addr", 9), ("input", "bc_data", 128), ("input", "ctl_start", 1),
    ("input", "ctl_stop", 1), ("input", "ctl_resume", 1), ("input", "ctl_send", 1), ("input", "ctl_unload", 1),
    ("input", "ctl_credit", 1), ("input", "mbist_start", 1), ("output", "st_valid", 1), ("output", "st_addr", 9),
    ("output", "st_data", 128), ("output", "sts_boundary", 1), ("output", "sts_iter", 4),
    ("output", "sts_weight", 12), ("output", "sts_done", 1), ("output", "mbist_done", 1), ("output", "mbist_fail", 9),
]

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_R"
MACROS = ["u_%s%d.u_macro" % (kind, bank) for kind in ("dec", "hard", "weak") for bank in range(3)]


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ============================================================================
# Partition netlists
# ============================================================================

def core_netlist(path, chain_length=4, cut_chain=None, unknown_output=None, slvt_cells=0, rvt_cells=0,
                 hclk_chain=None, macros=False, unknown_gate=None, held_gate=None):
    """A bfd_core with the partition's ports and eight short chains. A cut
    chain leaves one scan input on a net that nothing drives, and an unknown
    output comes from a flop that no reset reaches. An hclk chain has one
    flop clocked through a buffer from an added hclk port. With macros, the
    nine macros are clocked through their gates, those of u_dec0 to u_dec2
    open and the others closed, and an unknown gate (u_dec1.u_wclk_gate)
    takes its enable from a flop that no reset reaches. A held gate has its
    test input tied low, so test_mode cannot open it."""
    ports = CORE_PORTS + ([("input", "hclk", 1)] if hclk_chain is not None else [])
    lines = ["module bfd_core (%s);" % ", ".join(name for _, name, _ in ports)]
    for direction, name, width in ports:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append("  wire cut_net;")
    if hclk_chain is not None:
        lines.append("  wire hclk_leaf;")
        lines.append("  BUFx2_ASAP7_75t_R hclk_buffer (.A(hclk), .Y(hclk_leaf));")

    for chain in range(8):
        previous = "scan_in[%d]" % chain
        for position in range(chain_length):
            flop = "chain%d_flop%d" % (chain, position)
            scan_input = "cut_net" if (chain == cut_chain and position == chain_length // 2) else previous
            clock = "hclk_leaf" if (chain == hclk_chain and position == chain_length // 2) else "core_clk"
            lines.append("  wire %s_qn;" % flop)
            lines.append("  %s %s (.CLK(%s), .D(1'b0), .SE(scan_en), .SI(%s), .QN(%s_qn));"
                         % (SCAN_FLOP, flop, clock, scan_input, flop))
            previous = flop + "_qn"
        lines.append("  assign scan_out[%d] = %s;" % (chain, previous))

    for direction, name, width in CORE_PORTS:
        if direction == "output" and name not in ("scan_out", unknown_output):
            lines.append("  assign %s = %d'b0;" % (name, width))
    if unknown_output:
        lines.append("  wire loop_qn;")
        lines.append("  %s loop_flop (.CLK(core_clk), .D(loop_qn), .QN(loop_qn));" % PLAIN_FLOP)
        lines.append("  assign %s = loop_qn;" % unknown_output)
    if macros:
        lines += macro_lines(unknown_gate, held_gate)

    for index in range(slvt_cells):
        lines.append("  wire slvt_%d;" % index)
        lines.append("  INVx1_ASAP7_75t_SL slvt_inv%d (.A(core_clk), .Y(slvt_%d));" % (index, index))
    for index in range(rvt_cells):
        lines.append("  wire rvt_%d;" % index)
        lines.append("  INVx1_ASAP7_75t_R rvt_inv%d (.A(core_clk), .Y(rvt_%d));" % (index, index))
    lines.append("endmodule")
    return write(path, "\n".join(lines) + "\n")


def macro_lines(unknown_gate, held_gate):
    lines = []
    if unknown_gate:
        lines.append("  wire gate_loop_qn;")
        lines.append("  %s gate_loop_flop (.CLK(core_clk), .D(gate_loop_qn), .QN(gate_loop_qn));" % PLAIN_FLOP)
    for name in MACROS:
        wrapper = name.split(".")[0]
        if wrapper.startswith("u_dec"):
            gates = [("rclk", "u_rclk_gate"), ("wclk", "u_wclk_gate")]
        else:
            gates = [("clk", "u_clk_gate")]
        for pin, gate in gates:
            prefix = "%s.%s" % (wrapper, gate)
            enable = "1'b1" if wrapper.startswith("u_dec") else "1'b0"
            if prefix == unknown_gate:
                enable = "gate_loop_qn"
            lines.append("  wire \\%s.gate_out ;" % prefix)
            lines.append("  wire \\%s.gated_clk ;" % prefix)
            test = "1'b0" if prefix == held_gate else "test_mode"
            lines.append("  ICGx1_ASAP7_75t_R \\%s.u_icg  (.CLK(core_clk), .ENA(%s), .SE(%s), "
                         ".GCLK(\\%s.gate_out ));" % (prefix, enable, test, prefix))
            lines.append("  BUFx16f_ASAP7_75t_R \\%s.u_driver  (.A(\\%s.gate_out ), .Y(\\%s.gated_clk ));"
                         % (prefix, prefix, prefix))
        if wrapper.startswith("u_dec"):
            lines.append("  fakeregfile_128x64 \\%s  (.rclk(\\%s.u_rclk_gate.gated_clk ), .ren_in(1'b0), "
                         ".raddr_in(7'b0), .rdata_out(), .wclk(\\%s.u_wclk_gate.gated_clk ), .wen_in(1'b0), "
                         ".waddr_in(7'b0), .wdata_in(64'b0), .wmask_in(64'b0));" % (name, wrapper, wrapper))
        else:
            lines.append("  fakeram7_128x64 \\%s  (.clk(\\%s.u_clk_gate.gated_clk ), .ce_in(1'b0), .we_in(1'b0), "
                         ".addr_in(7'b0), .wd_in(64'b0), .rd_out());" % (name, wrapper))
    return lines


def top_with_copies(path, rvt_cells=2):
    lines = ["module bfd_top (core_clk);", "  input core_clk;"]
    for copy in range(8):
        lines.append("  bfd_core u_core%d (.core_clk(core_clk));" % copy)
    for index in range(rvt_cells):
        lines.append("  wire top_%d;" % index)
        lines.append("  INVx1_ASAP7_75t_R top_inv%d (.A(core_clk), .Y(top_%d));" % (index, index))
    lines.append("endmodule")
    return write(path, "\n".join(lines) + "\n")


TOP_PORTS = [
    ("input", "core_clk", 1), ("input", "hclk", 1), ("input", "core_rst_n", 1), ("input", "hresetn", 1),
    ("input", "rd_valid", 1), ("input", "rd_data", 128), ("input", "rd_last", 1), ("output", "rd_ready", 1),
    ("output", "host_valid", 1), ("output", "host_data", 64), ("output", "host_last", 1),
    ("output", "host_status", 16), ("input", "host_ready", 1), ("input", "fw_in_valid", 1),
    ("input", "fw_in_tag", 15), ("input", "fw_in_data", 256), ("output", "fw_out_valid", 1),
    ("output", "fw_out_tag", 15), ("output", "fw_out_data", 256), ("input", "ahb_hsel", 1),
    ("input", "ahb_haddr", 12), ("input", "ahb_htrans", 2), ("input", "ahb_hwrite", 1), ("input", "ahb_hsize", 3),
    ("input", "ahb_hwdata", 32), ("input", "ahb_hready", 1), ("output", "ahb_hreadyout", 1),
    ("output", "ahb_hresp", 1), ("output", "ahb_hrdata", 32), ("input", "test_mode", 1), ("input", "scan_en", 1),
    ("input", "scan_in", 80), ("output", "scan_out", 80),
]


def top_netlist(path, unknown_output=None):
    """A bfd_top with the top's ports and eight partition copies, every
    output tied low except an unknown one from a flop that no reset reaches"""
    lines = ["module bfd_top (%s);" % ", ".join(name for _, name, _ in TOP_PORTS)]
    for direction, name, width in TOP_PORTS:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    for copy in range(8):
        lines.append("  bfd_core u_core%d (.core_clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode));" % copy)
    for direction, name, width in TOP_PORTS:
        if direction == "output" and name != unknown_output:
            lines.append("  assign %s = %d'b0;" % (name, width))
    if unknown_output:
        lines.append("  wire loop_qn;")
        lines.append("  %s loop_flop (.CLK(core_clk), .D(loop_qn), .QN(loop_qn));" % PLAIN_FLOP)
        lines.append("  assign %s = loop_qn;" % unknown_output)
    lines.append("endmodule")
    return write(path, "\n".join(lines) + "\n")


# ============================================================================
# Macro slack report and macro model
# ============================================================================

def macro_report(path, slow_macro=None, slack=95.0, slow_enable=None, enables=True):
    """The macro-slack report of a routed partition, every path at 95 ps or
    more but the input path of `slow_macro` or the gate enable `slow_enable`
    (macro and pin), which take `slack`. Without enables the report has no
    gate enable section."""
    lines = ["6_final func SS, parasitics: spef", "Macro paths (worst setup slack, ps)"]
    for name in MACROS:
        into = slack if name == slow_macro else 95.0
        lines.append("  %-40s into %8.1f  out of %8.1f" % (name, into, 120.0))
    if enables:
        lines.append("Gate enables (worst setup slack, ps)")
        for name in MACROS:
            wrapper = name.split(".")[0]
            gates = [("rclk", "u_rclk_gate"), ("wclk", "u_wclk_gate")] if wrapper.startswith("u_dec") else \
                [("clk", "u_clk_gate")]
            for pin, gate in gates:
                value = slack if (name, pin) == slow_enable else 95.0
                lines.append("  %-40s %-5s gate %-40s enable %8.1f" % (name, pin, "%s.%s.u_icg" % (wrapper, gate),
                                                                        value))
    return write(path, "\n".join(lines) + "\n")


def stuck_macro_model(source, path, bit):
    """The kit macro's model with one read data bit stuck at one"""
    text = open(source).read()
    old = "rd_out <= sensed(addr_in, words[addr_in]);"
    if old not in text:
        raise ValueError("%s has no read statement to break" % source)
    return write(path, text.replace(old, "rd_out <= sensed(addr_in, words[addr_in]) | (64'd1 << %d);" % bit))


# ============================================================================
# DEFs
# ============================================================================

PARTITION_WIDTH = 109.404
PARTITION_HEIGHT = 104.760
DIE_WIDTH = 516.240
DIE_HEIGHT = 258.120


def um(value):
    return int(round(value * 1000))


def def_text(design, die, rows=(), components=(), pins=(), nets=()):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN %s ;" % design,
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % (um(die[0]), um(die[1]))]
    lines += rows
    lines.append("COMPONENTS %d ;" % len(components))
    for component in components:
        name, master, x, y, orient = component[:5]
        status = component[5] if len(component) > 5 else "PLACED"
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, um(x), um(y), orient))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(pins))
    for name, direction, x, y in pins:
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + LAYER M5 ( -10 0 ) ( 10 50 )"
                     "\n      + PLACED ( %d %d ) N ;" % (name, name, direction, um(x), um(y)))
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(nets))
    for name, connections in nets:
        lines.append("    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % pair for pair in connections)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def partition_rows(margin=0.54, row_height=0.27, site=0.054):
    count = int((PARTITION_HEIGHT - 2 * margin) / row_height)
    sites = int((PARTITION_WIDTH - 2 * margin) / site)
    return ["ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;" % (
        index, um(margin), um(margin + index * row_height), "N" if index % 2 == 0 else "FS", sites, um(site))
        for index in range(count)]


def partition_def(path, macro_count=0, chain_length=3, cut_chain=None, buffers=0):
    """The partition's outline and rows, some channel macros, eight chains
    whose flops are joined through SI and QN, and some unconnected buffers"""
    components = [("macro%d" % index, "fakeram7_128x64", 2 + (index % 5) * 17, 2 + (index // 5) * 22, "N")
                  for index in range(macro_count)]
    components += [("buffer%d" % index, "BUFx2_ASAP7_75t_R", 90 + (index % 50) * 0.27, 2 + (index // 50) * 0.27, "N")
                   for index in range(buffers)]
    nets = []
    for chain in range(8):
        previous = ("PIN", "scan_in[%d]" % chain)
        for position in range(chain_length):
            flop = "chain%d_flop%d" % (chain, position)
            components.append((flop, SCAN_FLOP, 30 + position, 10 + chain, "N"))
            if not (chain == cut_chain and position == chain_length // 2):
                nets.append(("%s_in" % flop, [previous, (flop, "SI")]))
            previous = (flop, "QN")
        nets.append(("chain%d_out" % chain, [previous, ("PIN", "scan_out[%d]" % chain)]))
    pins = [("scan_in[%d]" % chain, "INPUT", 10 + chain, PARTITION_HEIGHT) for chain in range(8)]
    pins += [("scan_out[%d]" % chain, "OUTPUT", 30 + chain, PARTITION_HEIGHT) for chain in range(8)]
    return write(path, def_text("bfd_core", (PARTITION_WIDTH, PARTITION_HEIGHT), partition_rows(),
                                components, pins, nets))


def top_def(path, widen=0.0, chain_lengths=None):
    """The top's outline with its two rows of partitions 9.06 um apart. The
    channel east of u_core0 and u_core4 is widened by `widen` um, and the
    top's own chains take the given lengths."""
    components = []
    pitch = PARTITION_WIDTH + 9.06
    for copy in range(8):
        column = copy % 4
        x = 25.5 + column * pitch + (widen if column > 0 else 0.0)
        y = DIE_HEIGHT - 6.21 - PARTITION_HEIGHT if copy < 4 else 6.21
        components.append(("u_core%d" % copy, "bfd_core", x, y, "N" if copy < 4 else "FS"))
    nets = []
    pins = []
    for offset, length in enumerate(chain_lengths or []):
        index = 64 + offset
        previous = ("PIN", "scan_in[%d]" % index)
        for position in range(length):
            flop = "top%d_flop%d" % (index, position)
            components.append((flop, SCAN_FLOP, 5 + position % 10, 20 + offset, "N"))
            nets.append(("%s_in" % flop, [previous, (flop, "SI")]))
            previous = (flop, "QN")
        nets.append(("top%d_out" % index, [previous, ("PIN", "scan_out[%d]" % index)]))
        pins += [("scan_in[%d]" % index, "INPUT", 0, 100 + offset), ("scan_out[%d]" % index, "OUTPUT", 0, 150 + offset)]
    return write(path, def_text("bfd_top", (DIE_WIDTH, DIE_HEIGHT), [], components, pins, nets))


def partition_lef(path):
    return write(path, """VERSION 5.8 ;
MACRO bfd_core
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE %.3f BY %.3f ;
  PIN core_clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 50.000 0.000 50.024 0.100 ;
    END
  END core_clk
END bfd_core
END LIBRARY
""" % (PARTITION_WIDTH, PARTITION_HEIGHT))


# ============================================================================
# Flat timing design
# ============================================================================

FLAT_CORE = """module bfd_core (core_clk, d_in, q_out);
  input core_clk;
  input d_in;
  output q_out;
  wire n1;
  wire n2;
  wire n3;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(core_clk), .D(d_in), .QN(n1));
  INVx1_ASAP7_75t_R u1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(core_clk), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_R u2 (.A(n3), .Y(q_out));
endmodule
"""

SPEF_HEAD = """*SPEF "ieee 1481-1999"
*DESIGN "%s"
*DATE ""
*VENDOR ""
*PROGRAM "selftest"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
%s
"""


def spef_net(name, nodes):
    """One net as a chain of resistors through its nodes, in order;
    each node is (name, kind, direction) with kind P or I"""
    lines = ["*D_NET %s %.6f" % (name, 0.0005 * len(nodes)), "*CONN"]
    for node, kind, direction in nodes:
        lines.append("*%s %s %s" % (kind, node, direction))
    lines.append("*CAP")
    for index, (node, _, _) in enumerate(nodes):
        lines.append("%d %s 0.0005" % (index + 1, node))
    lines.append("*RES")
    for index in range(len(nodes) - 1):
        lines.append("%d %s %s 5.0" % (index + 1, nodes[index][0], nodes[index + 1][0]))
    lines.append("*END\n")
    return "\n".join(lines)


def flat_design(directory, period=None, unmatched=False, unconstrained=False):
    if period is None:
        period = round(1000 * core_period_ns())
    core = write(os.path.join(directory, "core.v"), FLAT_CORE)
    top_lines = ["module bfd_top (core_clk, din, dout);", "  input core_clk;", "  input din;",
                 "  output [7:0] dout;", "  wire t0;", "  wire [7:0] q;",
                 "  DFFHQNx1_ASAP7_75t_R rt (.CLK(core_clk), .D(din), .QN(t0));"]
    for copy in range(8):
        top_lines.append("  bfd_core u_core%d (.core_clk(core_clk), .d_in(t0), .q_out(q[%d]));" % (copy, copy))
        top_lines.append("  BUFx2_ASAP7_75t_R b%d (.A(q[%d]), .Y(dout[%d]));" % (copy, copy, copy))
    top_lines.append("endmodule")
    top = write(os.path.join(directory, "top.v"), "\n".join(top_lines) + "\n")

    core_spef = SPEF_HEAD % ("bfd_core", "core_clk I\nd_in I\nq_out O")
    core_spef += spef_net("core_clk", [("core_clk", "P", "I"), ("r1:CLK", "I", "I"), ("r2:CLK", "I", "I")])
    core_spef += spef_net("d_in", [("d_in", "P", "I"), ("r1:D", "I", "I")])
    core_spef += spef_net("n1", [("r1:QN", "I", "O"), ("u1:A", "I", "I")])
    core_spef += spef_net("n2", [("u1:Y", "I", "O"), ("r2:D", "I", "I")])
    core_spef += spef_net("n3", [("r2:QN", "I", "O"), ("u2:A", "I", "I")])
    core_spef += spef_net("q_out", [("u2:Y", "I", "O"), ("q_out", "P", "O")])
    core_spef = write(os.path.join(directory, "core.spef"), core_spef)

    top_spef = SPEF_HEAD % ("bfd_top", "core_clk I\ndin I\n" + "\n".join("dout[%d] O" % i for i in range(8)))
    top_spef += spef_net("core_clk", [("core_clk", "P", "I"), ("rt:CLK", "I", "I")] +
                         [("u_core%d:core_clk" % copy, "I", "I") for copy in range(8)])
    top_spef += spef_net("din", [("din", "P", "I"), ("rt:D", "I", "I")])
    top_spef += spef_net("t0", [("rt:QN", "I", "O")] + [("u_core%d:d_in" % copy, "I", "I") for copy in range(8)])
    for copy in range(8):
        top_spef += spef_net("q[%d]" % copy, [("u_core%d:q_out" % copy, "I", "O"), ("b%d:A" % copy, "I", "I")])
        top_spef += spef_net("dout[%d]" % copy, [("b%d:Y" % copy, "I", "O"), ("dout[%d]" % copy, "P", "O")])
    top_spef = write(os.path.join(directory, "top.spef"), top_spef)

    sdc_lines = ["create_clock -name core_clk -period %d [get_ports core_clk]" % period,
                 "set_input_delay 50 -clock core_clk [get_ports din]"]
    if not unconstrained:
        sdc_lines.append("set_output_delay 50 -clock core_clk [get_ports {dout[*]}]")
    if unmatched:
        sdc_lines.append("set_false_path -from [get_cells u_regs.no_such_register]")
    sdc = write(os.path.join(directory, "func.sdc"), "\n".join(sdc_lines) + "\n")
    return top, top_spef, core, core_spef, sdc


# ============================================================================
# Top RTL
# ============================================================================

def rtl_copy(directory, flaw=None):
    """The top's RTL in a folder of its own. A flaw lets a disabled core's
    unreset hub state back in: its weight slot into the comparator ("slot")
    or its zero flag into the early end ("zero"), and "done" makes the hub
    start a decode only on every core's done bit. The flaw "ready" resets the
    loader's rd_ready to an unknown value, and "gate" gives the write clock
    gate of every register file an unknown enable. The flaw "take" leaves
    rd_ready open in the cycle after an MBIST start is taken, "owed" grants
    a start on the loader's idle state alone, without STATUS idle, and
    "reopen_late" holds rd_ready low for a second cycle after a start is
    taken. The flaw "gate_check" takes the single-port wrapper's assertion
    on its gate enable register out, and "extra_read" also reads the
    decision macros in the syndrome beats of a state send.

    The reset flaws give a register a known value other than X after its
    reset: "decode_value" resets DECODE to 0x24, and "decode_kept",
    "hub_enable_kept", "slave_ready_kept" and "slave_phase_kept" take the
    reset branch of a register away and give it its reset value once at time
    zero, as a two-state simulation or a power-up value would.

    The fabric reset flaws: "agent_ack_early" lets the agent acknowledge a
    request while fabric_alive is still low, "request_late" clears the
    slave's request flop for one more hclk edge through a register of its
    own, and "config_unmasked" resets the configuration registers with
    hresetn alone, without its synchronizer. The core reset flaw
    "take_unarmed" takes a request again on the agent's acknowledge and
    pending flags, as in release 1.6, in place of its armed flag."""
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(os.path.join(directory, "rtl"))
    for path in glob.glob("rtl/*.sv"):
        shutil.copy(path, os.path.join(directory, "rtl"))

    edits = {
        "slot": ("bfd_hub.sv", "current_weight[core*WEIGHT_BITS +: WEIGHT_BITS] | {WEIGHT_BITS{~enable_q[core]}};",
                 "current_weight[core*WEIGHT_BITS +: WEIGHT_BITS];"),
        "zero": ("bfd_hub.sv", "assign any_zero     = |(current_zero & enable_q);",
                 "assign any_zero     = |current_zero;"),
        "done": ("bfd_hub.sv", "assign all_done     = &(sts_done | ~enable_q);", "assign all_done     = &sts_done;"),
        "ready": ("bfd_loader.sv", "rd_ready     <= 1'b0;", "rd_ready     <= 1'bx;"),
        "gate": ("ram_2p_128x64.sv", "    .enable    (wclk_enable_q),", "    .enable    (1'bx),"),
        "decode_value": ("bfd_regs_config.sv", "RESET_DECODE = {4'd2, 4'd3};", "RESET_DECODE = {4'd2, 4'd4};"),
        "decode_kept": [("bfd_regs_config.sv", "      decode_q <= RESET_DECODE;\n", ""),
                        ("bfd_regs_config.sv", "  logic [7:0]                                decode_q;",
                         "  logic [7:0]                                decode_q = RESET_DECODE;")],
        "hub_enable_kept": [("bfd_hub.sv", "      enable_q <= '1;\n", ""),
                            ("bfd_hub.sv", "  logic [NUM_CORES-1:0] enable_q;",
                             "  logic [NUM_CORES-1:0] enable_q = '1;")],
        "slave_ready_kept": [("bfd_regs_slave.sv", "      ready_q <= 1'b1;\n", ""),
                             ("bfd_regs_slave.sv", "  logic   ready_q;", "  logic   ready_q = 1'b1;")],
        "slave_data_reset": ("bfd_regs_slave.sv", "    if (!fabric_reset) begin\n      if (take",
                             "    if (fabric_reset) begin\n      access_write_data_q <= '0;\n    end else begin\n"
                             "      if (take"),
        "slave_phase_kept": [("bfd_regs_slave.sv", "      phase_q <= PHASE_IDLE;\n", ""),
                             ("bfd_regs_slave.sv", "  phase_t phase_q;", "  phase_t phase_q = PHASE_IDLE;")],
        "take": ("bfd_loader.sv", "reopen & cores_released & ~mbist_take & ~mbist_start",
                 "reopen & cores_released & ~mbist_start"),
        "owed": ("bfd_top.sv", "assign mbist_allowed = status_idle & loader_idle;", "assign mbist_allowed = loader_idle;"),
        "reopen_late": ("bfd_loader.sv",
                        "  assign ready_hold = reopen & cores_released & ~mbist_take & ~mbist_start & ~mbist_busy;",
                        "  logic take_late;\n\n  always_ff @(posedge clk) begin\n    take_late <= mbist_take;\n  end\n\n"
                        "  assign ready_hold = reopen & cores_released & ~mbist_take & ~take_late & ~mbist_start"
                        " & ~mbist_busy;"),
        "gate_check": ("ram_1p_128x64.sv", "      assert (clk_enable_q == macro_ce);\n", ""),
        "agent_ack_early": ("bfd_regs_agent.sv",
                            "      access_ack_q     <= 1'b0;\n    end else begin\n      start_pending_q  <= mbist_take;",
                            "      access_ack_q     <= access_req_sync;\n    end else begin\n"
                            "      start_pending_q  <= mbist_take;"),
        "request_late": [("bfd_regs_slave.sv", "    if (fabric_reset || !core_alive) begin\n      access_req_q <= 1'b0;",
                          "    if (fabric_reset || request_held_q || !core_alive) begin\n      access_req_q <= 1'b0;"),
                         ("bfd_regs_slave.sv", "  // Either reset clears the request, on hclk edges only\n",
                          "  logic request_held_q;\n\n  always_ff @(posedge hclk) begin\n"
                          "    request_held_q <= fabric_reset;\n  end\n\n")],
        "take_unarmed": ("bfd_regs_agent.sv", "assign access_take = fabric_alive & access_req_sync & armed_q;",
                         "assign access_take = fabric_alive & access_req_sync & ~access_ack_q & ~start_pending_q;"),
        "config_unmasked": ("bfd_regs.sv", "    .hclk              (hclk),\n    .fabric_reset      (fabric_reset),\n"
                            "    .core_alive        (core_alive),",
                            "    .hclk              (hclk),\n    .fabric_reset      (~hresetn),\n"
                            "    .core_alive        (core_alive),"),
        "extra_read": ("bfd_core_transfer.sv",
                       "assign send_decision_next = send_active_next && (send_index_next < 8'd144);",
                       "assign send_decision_next = send_active_next;"),
    }
    if flaw is not None:
        break_files(os.path.join(directory, "rtl"), edits[flaw])
    return os.path.join(directory, "rtl")


def uncaught_mutant(path):
    """A further mutant for the mutant bench that no run can catch:
    read_pending of u_core0.u_hard2 stuck at 1, whose read data register then
    follows a macro output that changes only on a read."""
    mutant = {"name": "hard2_read_pending", "drawn": "u_core0.u_hard2.read_pending stuck at 1",
              "instance": "u_core0.u_hard2",
              "changes": [["ram_1p_128x64.sv", "    if (read_pending) begin\n      rdata_q <= macro_rd;",
                           "    if (1'b1) begin\n      rdata_q <= macro_rd;"]],
              "run": "workload"}
    write(path, json.dumps([mutant], indent=1) + "\n")
    return path


def break_files(directory, changes):
    """Each change (file, old text, new text) once, in the files of a folder"""
    for name, old, new in changes if isinstance(changes, list) else [changes]:
        path = os.path.join(directory, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise ValueError("%s has no single line '%s' to break" % (name, old))
        write(path, text.replace(old, new))


# ============================================================================
# Specification documents
# ============================================================================

def document_copy(directory, flaw=None):
    """The interface and the specification in a folder of their own. The
    flaw "row" takes RESULT out of the register map, "unparsed" adds a word
    to DECODE's reset value, "thresh" moves thr0 of CORE_THRESH to 5 in the
    map and in its field table alike, "state" gives u_hub.enable_q a reset
    value of 0x7F in the table of state registers, and "state_row" takes
    u_hub.single_q out of that table."""
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    edits = {
        "row": ("interface.rst", "``0x00C``       RESULT          RO      core    ``0x0000_0000``\n", ""),
        "unparsed": ("interface.rst", "DECODE          RW      fabric  ``0x0000_0023``",
                     "DECODE          RW      fabric  ``0x0000_0023`` or"),
        "thresh": [("interface.rst", "RW      fabric  ``0x0012_3344``", "RW      fabric  ``0x0012_3345``"),
                   ("interface.rst", "CORE_THRESH(i)  [3:0]    thr0        4\n",
                    "CORE_THRESH(i)  [3:0]    thr0        5\n")],
        "state": ("specification.rst", "``u_hub.enable_q``                      8     ``core_clk``  core, ``0xFF``",
                  "``u_hub.enable_q``                      8     ``core_clk``  core, ``0x7F``"),
        "state_row": ("specification.rst", "``u_hub.single_q``                      1     ``core_clk``  core, 0\n", ""),
    }
    for name in ("interface.rst", "specification.rst"):
        shutil.copy(os.path.join("doc", name), directory)
    if flaw is not None:
        break_files(directory, edits[flaw])
    return os.path.join(directory, "interface.rst"), os.path.join(directory, "specification.rst")


# ============================================================================
# Gated macro clock pins
# ============================================================================

def gated_macro_def(path, flaw=None):
    """A partition DEF with one register file and one single-port macro,
    each clock pin driven by a BUFx16f behind a clock gate of its own, the
    gates on a two-buffer tree and their test enables on test_mode. The
    flaw "shared" puts the register file's rclk and wclk on one gated net,
    and "tree" hangs the single-port macro's clk on the tree's leaf net.
    The variant "pair" drives the test enables through two inverters, and
    the flaw "inverted" through one."""
    components = [("u_dec0.u_macro", "fakeregfile_128x64", 1.0, 1.0, "FN"),
                  ("u_hard0.u_macro", "fakeram7_128x64", 80.0, 40.0, "N"),
                  ("clkbuf_root", "BUFx12f_ASAP7_75t_R", 40.0, 50.0, "N"),
                  ("clkbuf_leaf", "BUFx12f_ASAP7_75t_R", 45.0, 50.0, "N"),
                  ("test_buffer", "BUFx2_ASAP7_75t_R", 40.0, 2.0, "N"),
                  ("enable_flop", SCAN_FLOP, 46.0, 51.0, "N")]
    nets = [("core_clk", [("PIN", "core_clk"), ("clkbuf_root", "A")]),
            ("test_mode", [("PIN", "test_mode"), ("test_buffer", "A")]),
            ("enable", [("enable_flop", "QN")]),
            ("clknet_leaf", [("clkbuf_leaf", "Y"), ("enable_flop", "CLK")])]
    root = [("clkbuf_root", "Y"), ("clkbuf_leaf", "A")]
    test = [("test_buffer", "Y")]
    gated_pins = [("u_dec0", "rclk"), ("u_dec0", "wclk"), ("u_hard0", "clk")]
    if flaw == "shared":
        gated_pins.remove(("u_dec0", "wclk"))
    if flaw == "tree":
        gated_pins.remove(("u_hard0", "clk"))
        nets[3][1].append(("u_hard0.u_macro", "clk"))
    for index, (wrapper, pin) in enumerate(gated_pins):
        gate = "%s.u_%s_gate" % (wrapper, pin)
        components.append((gate + ".u_icg", "ICGx1_ASAP7_75t_R", 20.0, 10.0 + 5 * index, "N"))
        components.append((gate + ".u_driver", "BUFx16f_ASAP7_75t_R", 22.0, 10.0 + 5 * index, "N"))
        root.append((gate + ".u_icg", "CLK"))
        test.append((gate + ".u_icg", "SE"))
        nets[2][1].append((gate + ".u_icg", "ENA"))
        nets.append(("gated_%d" % index, [(gate + ".u_icg", "GCLK"), (gate + ".u_driver", "A")]))
        loads = [(wrapper + ".u_macro", pin)]
        if flaw == "shared" and pin == "rclk":
            loads.append((wrapper + ".u_macro", "wclk"))
        nets.append(("macro_clock_%d" % index, [(gate + ".u_driver", "Y")] + loads))
    if flaw in ("pair", "inverted"):
        components[4] = ("test_buffer", "INVx2_ASAP7_75t_R", 40.0, 2.0, "N")
    if flaw == "pair":
        components.append(("test_inverter", "INVx2_ASAP7_75t_R", 42.0, 2.0, "N"))
        nets.append(("test_inverted", [("test_buffer", "Y"), ("test_inverter", "A")]))
        test[0] = ("test_inverter", "Y")
    nets += [("clknet_root", root), ("test_buffered", test)]
    pins = [("core_clk", "INPUT", 50.0, 0.0), ("test_mode", "INPUT", 52.0, 0.0)]
    return write(path, def_text("bfd_core", (PARTITION_WIDTH, PARTITION_HEIGHT), partition_rows(),
                                components, pins, nets))


# ============================================================================
# Spare clusters
# ============================================================================

SPARE_LOGIC = [("inv0", "INVx2_ASAP7_75t_R", "A"), ("inv1", "INVx2_ASAP7_75t_R", "A"),
               ("nand0", "NAND2x1_ASAP7_75t_R", "A B"), ("nand1", "NAND2x1_ASAP7_75t_R", "A B"),
               ("nor0", "NOR2x1_ASAP7_75t_R", "A B"), ("nor1", "NOR2x1_ASAP7_75t_R", "A B"),
               ("aoi22", "AOI22xp5_ASAP7_75t_R", "A1 A2 B1 B2"), ("oai22", "OAI22xp5_ASAP7_75t_R", "A1 A2 B1 B2"),
               ("xor2", "XOR2xp5_ASAP7_75t_R", "A B"), ("ao22", "AO22x1_ASAP7_75t_R", "A1 A2 B1 B2"),
               ("buf", "BUFx4f_ASAP7_75t_R", "A")]
RESET_FLOP = "DFFASRHQNx1_ASAP7_75t_R"
SPARE_PLANS = {
    "bfd_core": [("spare_0_0", 30.0, 20.0, "core_clk"), ("spare_0_1", 70.0, 20.0, "core_clk")],
    "bfd_top": [("spare_0_0", 40.0, 100.0, "core_clk"), ("spare_0_1", 80.0, 100.0, "hclk"),
                ("spare_1_0", 40.0, 140.0, "core_clk")],
}


class Layout:
    def __init__(self):
        self.components = []
        self.nets = {}

    def add(self, name, master, x, y, status="PLACED"):
        self.components.append((name, master, x, y, "N", status))

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))


def spare_cluster(layout, cluster, x, y, clock, enable, enable_low, top, flaw):
    """One cluster in a row at its planned centre. Returns its flops in
    chain order, each with its scan input pin."""
    cells = [(cell, master) for cell, master, _ in SPARE_LOGIC]
    cells += [("flop0", SCAN_FLOP), ("flop1", RESET_FLOP if top else SCAN_FLOP),
              ("tiehi", "TIEHIx1_ASAP7_75t_R"), ("tielo", "TIELOx1_ASAP7_75t_R")]
    if top:
        cells.append(("flop1_scan_mux", "AO22x1_ASAP7_75t_R"))
    for index, (cell, master) in enumerate(cells):
        layout.add("%s_%s" % (cluster, cell), master, x - 8.0 + 1.5 * (index % 11), y + 0.27 * (index // 11), "FIXED")

    low, high = cluster + "_lo", cluster + "_hi"
    layout.connect(low, cluster + "_tielo", "L")
    layout.connect(high, cluster + "_tiehi", "H")
    for cell, _, pins in SPARE_LOGIC:
        for pin in pins.split():
            if flaw == "floating" and (cluster, cell, pin) == ("spare_0_1", "nand0", "B"):
                continue
            layout.connect(high if (cell, pin) == ("nand1", "B") else low, "%s_%s" % (cluster, cell), pin)

    flops = []
    for cell in ("flop0", "flop1"):
        flop = "%s_%s" % (cluster, cell)
        if not (flaw == "unclocked" and flop == "spare_0_1_flop1"):
            layout.connect(clock, flop, "CLK")
        if top and cell == "flop1":
            mux = flop + "_scan_mux"
            layout.connect(low, mux, "A1")
            layout.connect(enable_low, mux, "A2")
            layout.connect(enable, mux, "B2")
            layout.connect(flop + "_scan_d", mux, "Y")
            layout.connect(flop + "_scan_d", flop, "D")
            layout.connect(high, flop, "SETN")
            layout.connect(low if flaw == "reset_low" and cluster == "spare_0_0" else high, flop, "RESETN")
            flops.append((flop, mux, "B1"))
        else:
            layout.connect(low, flop, "D")
            layout.connect(enable, flop, "SE")
            flops.append((flop, flop, "SI"))
    return flops


def spare_chain(layout, index, cells, hold_after=None, fanout=None):
    """Stitches (flop, scan cell, scan pin) entries from scan_in to scan_out,
    with a hold buffer after one flop and functional loads on some QN nets"""
    previous = "scan_in_%d" % index
    layout.connect(previous, "PIN", "scan_in[%d]" % index)
    for flop, scan_cell, scan_pin in cells:
        layout.connect(previous, scan_cell, scan_pin)
        previous = flop + "_q"
        layout.connect(previous, flop, "QN")
        for load in (fanout or {}).get(flop, []):
            layout.connect(previous, *load)
        if flop == hold_after:
            layout.add("hold_%d" % index, "BUFx2_ASAP7_75t_R", 10.0, 10.0 + index)
            layout.connect(previous, "hold_%d" % index, "A")
            previous = "hold_%d_y" % index
            layout.connect(previous, "hold_%d" % index, "Y")
    layout.add("scan_out_buf_%d" % index, "BUFx4_ASAP7_75t_R", 12.0, 10.0 + index)
    layout.connect(previous, "scan_out_buf_%d" % index, "A")
    layout.connect("scan_out_%d" % index, "scan_out_buf_%d" % index, "Y")
    layout.connect("scan_out_%d" % index, "PIN", "scan_out[%d]" % index)


def spare_layout(folder, level, flaw=None):
    """A small routed layout of either level with its spare clusters and a
    plan for them. Flaws: "floating" leaves spare_0_1_nand0/B open,
    "removed" leaves spare_1_0 out, "loaded" puts a functional input on
    spare_0_0_inv0/Y, "unclocked" leaves spare_0_1_flop1/CLK open,
    "reset_low" ties spare_0_0_flop1/RESETN to the TIELO, "mixed_chain"
    stitches the hclk cluster into the core_clk chain, "strip_chain" puts
    spare_1_0 in the south edge strip, still on the spine's chain, and
    "no_nets" drops the NETS section. Returns the DEF, plan and partition
    abstract."""
    top = level == "bfd_top"
    layout = Layout()
    plan = SPARE_PLANS[level]
    if flaw == "strip_chain":
        plan = [(cluster, x, 3.0 if cluster == "spare_1_0" else y, clock) for cluster, x, y, clock in plan]

    # Clock trees, a clock gate in the partition, scan enable
    layout.add("clkbuf_root", "BUFx12f_ASAP7_75t_R", 50.0, 50.0)
    layout.add("clkbuf_leaf_0", "BUFx12f_ASAP7_75t_R", 40.0, 30.0)
    layout.connect("core_clk", "PIN", "core_clk")
    layout.connect("core_clk", "clkbuf_root", "A")
    layout.connect("clknet_root", "clkbuf_root", "Y")
    layout.connect("clknet_root", "clkbuf_leaf_0", "A")
    layout.connect("clknet_leaf_0", "clkbuf_leaf_0", "Y")
    layout.add("scan_en_buffer", "BUFx4_ASAP7_75t_R", 5.0, 5.0)
    layout.connect("scan_en", "PIN", "scan_en")
    layout.connect("scan_en", "scan_en_buffer", "A")
    layout.connect("scan_en_port", "scan_en_buffer", "Y")
    clocks = {"core_clk": "clknet_leaf_0"}
    if top:
        layout.add("u_core0", "bfd_core", 150.0, 6.21)
        layout.add("u_core4", "bfd_core", 150.0, 130.0)
        layout.connect("clknet_root", "u_core0", "core_clk")
        layout.connect("clknet_root", "u_core4", "core_clk")
        layout.add("hclkbuf_leaf_0", "BUFx12f_ASAP7_75t_R", 60.0, 90.0)
        layout.connect("hclk", "PIN", "hclk")
        layout.connect("hclk", "hclkbuf_leaf_0", "A")
        layout.connect("hclknet_leaf_0", "hclkbuf_leaf_0", "Y")
        clocks["hclk"] = "hclknet_leaf_0"
        layout.add("scan_en_low_inv", "INVx2_ASAP7_75t_R", 6.0, 5.0)
        layout.connect("scan_en_port", "scan_en_low_inv", "A")
        layout.connect("scan_en_low", "scan_en_low_inv", "Y")
    else:
        layout.add("u_gate.u_icg", "ICGx1_ASAP7_75t_R", 60.0, 30.0)
        layout.connect("clknet_root", "u_gate.u_icg", "CLK")
        layout.connect("clknet_gated", "u_gate.u_icg", "GCLK")

    # Functional flops and logic around the clusters
    functional = ["func0", "func1", "func2"] + (["func_h"] if top else [])
    layout.add("logic0", "NAND2x1_ASAP7_75t_R", 25.0, 25.0)
    for index, flop in enumerate(functional):
        layout.add(flop, SCAN_FLOP, 20.0 + 4 * index, 24.0)
        layout.connect(clocks["hclk" if flop == "func_h" else "core_clk"], flop, "CLK")
        layout.connect("logic0_y", flop, "D")
        layout.connect("scan_en_port", flop, "SE")
    layout.connect("logic0_y", "logic0", "Y")
    fanout = {"func0": [("logic0", "A")], "func1": [] if flaw == "loaded" else [("logic0", "B")]}
    if flaw == "loaded":
        layout.connect("spare_0_0_inv0_y", "spare_0_0_inv0", "Y")
        layout.connect("spare_0_0_inv0_y", "logic0", "B")

    flops = {}
    for cluster, x, y, clock in plan:
        if flaw == "removed" and cluster == "spare_1_0":
            continue
        clock_net = "clknet_gated" if cluster == "spare_0_1" and not top else clocks[clock]
        flops[cluster] = spare_cluster(layout, cluster, x, y, clock_net, "scan_en_port", "scan_en_low", top, flaw)

    def scan(flop):
        return (flop, flop, "SI")

    if top:
        first = [scan("func0")] + flops["spare_0_0"] + [scan("func1")] + flops.get("spare_1_0", []) + [scan("func2")]
        second = [scan("func_h")] + flops["spare_0_1"]
        if flaw == "mixed_chain":
            first, second = first + flops["spare_0_1"], [scan("func_h")]
        spare_chain(layout, 64, first, fanout=fanout)
        spare_chain(layout, 65, second)
        pins = [("core_clk", "INPUT", 0, 120), ("hclk", "INPUT", 0, 121), ("scan_en", "INPUT", 0, 122),
                ("scan_in[64]", "INPUT", 0, 123), ("scan_out[64]", "OUTPUT", 0, 124),
                ("scan_in[65]", "INPUT", 0, 125), ("scan_out[65]", "OUTPUT", 0, 126)]
        die, rows = (DIE_WIDTH, DIE_HEIGHT), []
    else:
        chain = [scan("func0")] + flops["spare_0_0"] + [scan("func1")] + flops["spare_0_1"] + [scan("func2")]
        spare_chain(layout, 0, chain, hold_after="spare_0_0_flop0", fanout=fanout)
        pins = [("core_clk", "INPUT", 50, 0), ("scan_en", "INPUT", 52, 0),
                ("scan_in[0]", "INPUT", 10, PARTITION_HEIGHT), ("scan_out[0]", "OUTPUT", 30, PARTITION_HEIGHT)]
        die, rows = (PARTITION_WIDTH, PARTITION_HEIGHT), partition_rows()

    text = def_text(level, die, rows, layout.components, pins, sorted(layout.nets.items()))
    if flaw == "no_nets":
        text = text[:text.index("NETS ")] + text[text.index("END NETS") + len("END NETS\n"):]
    layout_path = write(os.path.join(folder, "%s.def" % level), text)
    plan_path = write(os.path.join(folder, "%s.tsv" % level), "# spare clusters of the self-test\n"
                      "cluster\tx_um\ty_um\tclock\n" + "".join("%s\t%.2f\t%.2f\t%s\n" % entry for entry in plan))
    return layout_path, plan_path, partition_lef(os.path.join(folder, "bfd_core.lef"))
