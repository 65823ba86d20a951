// ============================================================================
// macros.sv : macro models with free read data for the proofs
// ============================================================================

// Each read takes a free word that both sides of a miter share, one for each
// macro type, and the output holds between reads as in the project's models.
// The miters prove that both sides drive equal pins whenever a macro is
// enabled, which is what makes the shared word sound.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= $root.miter.shared_2p;

endmodule

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  always_ff @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= $root.miter.shared_1p;

endmodule
