// ============================================================================
// cells.sv : kit cells of the macro clock gate for the proofs
// ============================================================================

// The proofs run on one clock, and the prover refuses a register on a
// derived clock there, so the gate passes the clock through. The stand-in
// macros act only while their own enable is high, and every miter proves
// each gate's enable register equal to that enable on both sides, so the
// pass-through is exact wherever a proof holds. A mutant of a gate's enable
// register fails that property instead.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

module BUFx16f_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
