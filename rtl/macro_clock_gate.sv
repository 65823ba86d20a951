// ============================================================================
// macro_clock_gate.sv : kit clock gate and driver for one macro clock pin
// ============================================================================

module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic gate_out;

  // test_mode drives the scan enable pin, which holds the gate open.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gate_out)
  );

  // A macro clock pin loads about 25 fF, which the gate alone would drive
  // with several times the clock slew limit.
  BUFx16f_ASAP7_75t_R u_driver (
    .A (gate_out),
    .Y (gated_clk)
  );

endmodule
