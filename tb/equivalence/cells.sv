// ============================================================================
// cells.sv : kit cells of the macro clock gate for the proofs
// ============================================================================

// The proofs run on one clock, and the prover refuses a register on a
// derived clock there, so the gate passes the clock through. The stand-in
// macros act only while their own enable is high, and the wrappers give the
// gate that same enable, so no listed mutant is judged differently. A change
// to the gate's own enable would not be seen by these proofs.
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
