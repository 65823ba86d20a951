// ============================================================================
// wrapper_1p.sv : single-port memory wrapper against its mutant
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
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata
);

  bist_ctrl_t  bist_original;
  bist_ctrl_t  bist_mutant;
  logic        done_original;
  logic        done_mutant;
  logic [8:0]  fail_original;
  logic [8:0]  fail_mutant;
  logic        busy_original;
  logic        busy_mutant;
  logic [63:0] rdata_original;
  logic [63:0] rdata_mutant;
  logic        bist_fail_original;
  logic        bist_fail_mutant;

  // Each side has its own collar controller, which drives the bus and takes
  // the wrapper's fail bit as the partition does.
  bfd_collar_ctrl u_collar_original (
    .clk, .rst_n, .test_mode, .start,
    .bist    (bist_original),
    .fail_in ({7'h0, bist_fail_original, 1'b0}),
    .done    (done_original),
    .fail    (fail_original),
    .busy    (busy_original)
  );

  bfd_collar_ctrl u_collar_mutant (
    .clk, .rst_n, .test_mode, .start,
    .bist    (bist_mutant),
    .fail_in ({7'h0, bist_fail_mutant, 1'b0}),
    .done    (done_mutant),
    .fail    (fail_mutant),
    .busy    (busy_mutant)
  );

  ram_1p_128x64 u_wrapper_original (
    .clk, .rst_n, .test_mode, .ce, .we, .addr, .wdata,
    .rdata_q (rdata_original), .bist (bist_original), .bist_fail (bist_fail_original)
  );

  ram_1p_128x64_mutant u_wrapper_mutant (
    .clk, .rst_n, .test_mode, .ce, .we, .addr, .wdata,
    .rdata_q (rdata_mutant), .bist (bist_mutant), .bist_fail (bist_fail_mutant)
  );

  // A read in a cycle where the reset clears read_pending leaves the
  // original's rdata_q behind the macro output until its next read.
  logic stale;

  always_ff @(posedge clk) begin
    if (!rst_n && u_wrapper_original.macro_read)
      stale <= 1'b1;
    else if (u_wrapper_original.read_pending)
      stale <= 1'b0;
  end

  always_comb begin
    // Macro pins whenever the macro is enabled
    assert (u_wrapper_original.macro_ce == u_wrapper_mutant.macro_ce);
    assert (u_wrapper_original.macro_we == u_wrapper_mutant.macro_we);
    assert (!u_wrapper_original.macro_ce || u_wrapper_original.macro_addr == u_wrapper_mutant.macro_addr);
    assert (!u_wrapper_original.macro_ce || u_wrapper_original.macro_wd == u_wrapper_mutant.macro_wd);

    // Gate registers, each equal to the enable at its macro pin
    assert (u_wrapper_original.clk_enable_q == u_wrapper_original.macro_ce);
    assert (u_wrapper_mutant.clk_enable_q == u_wrapper_mutant.macro_ce);

    // Collar outputs, which leave the partition
    assert (bist_original == bist_mutant);
    assert (done_original == done_mutant && fail_original == fail_mutant && busy_original == busy_mutant);

    // Wrapper outputs
`ifdef STALE_READ
    assert (stale || rdata_original == rdata_mutant);
`else
    assert (rdata_original == rdata_mutant);
`endif
`ifndef RESET_VALUE
    assert (bist_fail_original == bist_fail_mutant);
`endif
  end

endmodule
