// ============================================================================
// collar.sv : collar controller and wrappers against a collar mutant
// ============================================================================

module miter
  import bfd_bist_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] shared_2p,
  input  logic [63:0] shared_1p,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr
);

  bist_ctrl_t  bist_original;
  bist_ctrl_t  bist_mutant;
  logic        done_original;
  logic        done_mutant;
  logic [8:0]  fail_original;
  logic [8:0]  fail_mutant;
  logic        busy_original;
  logic        busy_mutant;
  logic [63:0] rdata_2p_original;
  logic [63:0] rdata_2p_mutant;
  logic [63:0] rdata_1p_original;
  logic [63:0] rdata_1p_mutant;
  logic        fail_2p_original;
  logic        fail_2p_mutant;
  logic        fail_1p_original;
  logic        fail_1p_mutant;

  // One wrapper of each type on each side; a bit of the collar's fail
  // register depends on its own bit of fail_in alone.
  bfd_collar_ctrl u_original (
    .clk, .rst_n, .test_mode, .start,
    .bist    (bist_original),
    .fail_in ({{6{fail_1p_original}}, {3{fail_2p_original}}}),
    .done    (done_original),
    .fail    (fail_original),
    .busy    (busy_original)
  );

  bfd_collar_ctrl_mutant u_mutant (
    .clk, .rst_n, .test_mode, .start,
    .bist    (bist_mutant),
    .fail_in ({{6{fail_1p_mutant}}, {3{fail_2p_mutant}}}),
    .done    (done_mutant),
    .fail    (fail_mutant),
    .busy    (busy_mutant)
  );

  ram_2p_128x64 u_2p_original (
    .clk, .rst_n, .test_mode, .ren, .raddr, .wen, .waddr, .wdata,
    .rdata_q (rdata_2p_original), .bist (bist_original), .bist_fail (fail_2p_original)
  );

  ram_2p_128x64 u_2p_mutant (
    .clk, .rst_n, .test_mode, .ren, .raddr, .wen, .waddr, .wdata,
    .rdata_q (rdata_2p_mutant), .bist (bist_mutant), .bist_fail (fail_2p_mutant)
  );

  ram_1p_128x64 u_1p_original (
    .clk, .rst_n, .test_mode, .ce, .we, .addr, .wdata,
    .rdata_q (rdata_1p_original), .bist (bist_original), .bist_fail (fail_1p_original)
  );

  ram_1p_128x64 u_1p_mutant (
    .clk, .rst_n, .test_mode, .ce, .we, .addr, .wdata,
    .rdata_q (rdata_1p_mutant), .bist (bist_mutant), .bist_fail (fail_1p_mutant)
  );

  always_comb begin
    // Macro pins whenever a macro is enabled
    assert (u_2p_original.macro_ren == u_2p_mutant.macro_ren);
    assert (u_2p_original.macro_wen == u_2p_mutant.macro_wen);
    assert (!u_2p_original.macro_ren || u_2p_original.macro_raddr == u_2p_mutant.macro_raddr);
    assert (!u_2p_original.macro_wen || u_2p_original.macro_waddr == u_2p_mutant.macro_waddr);
    assert (!u_2p_original.macro_wen || u_2p_original.macro_wd == u_2p_mutant.macro_wd);
    assert (u_1p_original.macro_ce == u_1p_mutant.macro_ce);
    assert (u_1p_original.macro_we == u_1p_mutant.macro_we);
    assert (!u_1p_original.macro_ce || u_1p_original.macro_addr == u_1p_mutant.macro_addr);
    assert (!u_1p_original.macro_ce || u_1p_original.macro_wd == u_1p_mutant.macro_wd);

    // Gate registers, each equal to the enable at its macro pin
    assert (u_2p_original.rclk_enable_q == u_2p_original.macro_ren);
    assert (u_2p_original.wclk_enable_q == u_2p_original.macro_wen);
    assert (u_2p_mutant.rclk_enable_q == u_2p_mutant.macro_ren);
    assert (u_2p_mutant.wclk_enable_q == u_2p_mutant.macro_wen);
    assert (u_1p_original.clk_enable_q == u_1p_original.macro_ce);
    assert (u_1p_mutant.clk_enable_q == u_1p_mutant.macro_ce);

    // Wrapper outputs
    assert (rdata_2p_original == rdata_2p_mutant && fail_2p_original == fail_2p_mutant);
    assert (rdata_1p_original == rdata_1p_mutant && fail_1p_original == fail_1p_mutant);

    // Controller outputs, the fail bits only where the partition marks them valid
    assert (done_original == done_mutant && busy_original == busy_mutant);
`ifdef FAIL_WITH_DONE
    assert (!done_original || fail_original == fail_mutant);
`else
    assert (fail_original == fail_mutant);
`endif
`ifdef WHOLE_BUS
    assert (bist_original == bist_mutant);
`endif
  end

endmodule
