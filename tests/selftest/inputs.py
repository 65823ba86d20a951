# ============================================================================
# inputs.py : small broken inputs for the checks' self-test
# ============================================================================

import glob
import os
import shutil
import subprocess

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
                 hclk_chain=None):
    """A bfd_core with the partition's ports and eight short chains. A cut
    chain leaves one scan input on a net that nothing drives, and an unknown
    output comes from a flop that no reset reaches. An hclk chain has one
    flop clocked through a buffer from an added hclk port."""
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

    for index in range(slvt_cells):
        lines.append("  wire slvt_%d;" % index)
        lines.append("  INVx1_ASAP7_75t_SL slvt_inv%d (.A(core_clk), .Y(slvt_%d));" % (index, index))
    for index in range(rvt_cells):
        lines.append("  wire rvt_%d;" % index)
        lines.append("  INVx1_ASAP7_75t_R rvt_inv%d (.A(core_clk), .Y(rvt_%d));" % (index, index))
    lines.append("endmodule")
    return write(path, "\n".join(lines) + "\n")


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
        lines.append("  bfd_core u_core%d (.core_clk(core_clk), .rst_n(core_rst_n));" % copy)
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

def macro_report(path, slow_macro, slack):
    lines = ["6_final func SS, parasitics: spef", "Macro paths (worst setup slack, ps)"]
    for name in MACROS:
        into = slack if name == slow_macro else 95.0
        lines.append("  %-40s into %8.1f  out of %8.1f" % (name, into, 120.0))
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
    for name, master, x, y, orient in components:
        lines.append("    - %s %s + PLACED ( %d %d ) %s ;" % (name, master, um(x), um(y), orient))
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


def partition_def(path, macro_count=0, chain_length=3, cut_chain=None):
    """The partition's outline and rows, some channel macros, and eight
    chains whose flops are joined through SI and QN"""
    components = [("macro%d" % index, "fakeram7_128x64", 2 + (index % 5) * 17, 2 + (index // 5) * 22, "N")
                  for index in range(macro_count)]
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


def flat_design(directory, period=714, unmatched=False, unconstrained=False):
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
# Patched top RTL
# ============================================================================

def patched_rtl(directory, flaw=None):
    """The released RTL and bench with the ECO's patches applied, as the ECO
    flow builds them. A flaw lets a disabled core's unreset hub state back
    in: its weight slot into the comparator ("slot") or its zero flag into
    the early end ("zero"). The flaw "ready" resets the loader's rd_ready
    to an unknown value."""
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(os.path.join(directory, "rtl"))
    os.makedirs(os.path.join(directory, "tb"))
    for path in glob.glob("rtl/*.sv"):
        shutil.copy(path, os.path.join(directory, "rtl"))
    for path in ("tb/bfd_tb_pkg.sv", "tb/bfd_tb.sv"):
        shutil.copy(path, os.path.join(directory, "tb"))
    patches = sorted(glob.glob("eco/*.patch"))
    if not patches:
        raise ValueError("no patch in eco/")
    for patch in patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", directory],
                                    stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise ValueError("%s does not apply: %s" % (patch, result.stdout.strip()))

    edits = {
        "slot": ("bfd_hub.sv", "current_weight[core*WEIGHT_BITS +: WEIGHT_BITS] | {WEIGHT_BITS{~enable_q[core]}};",
                 "current_weight[core*WEIGHT_BITS +: WEIGHT_BITS];"),
        "zero": ("bfd_hub.sv", "assign any_zero     = |(current_zero & enable_q);",
                 "assign any_zero     = |current_zero;"),
        "ready": ("bfd_loader.sv", "rd_ready     <= 1'b0;", "rd_ready     <= 1'bx;"),
    }
    if flaw is not None:
        name, old, new = edits[flaw]
        path = os.path.join(directory, "rtl", name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise ValueError("the patched %s has no single line '%s' to break" % (name, old))
        write(path, text.replace(old, new))
    return os.path.join(directory, "rtl")
