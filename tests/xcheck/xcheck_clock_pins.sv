// ============================================================================
// xcheck_clock_pins.sv : four-state watch on every macro clock pin
// ============================================================================

`timescale 1ns/1ps

package xcheck_clock_pkg;

  int   pin_count     = 0;
  int   unknown_count = 0;
  int   report_limit  = 20;
  event sample;

endpackage

module xcheck_clock_pin #(
  parameter string PIN = "clk"
) (
  input logic pin
);

  string macro;
  string suffix;

  // The probe sits inside the macro model, so its own path less its
  // instance name is the macro's.
  initial begin
    macro  = $sformatf("%m");
    suffix = {".u_xcheck_", PIN};
    macro  = macro.substr(0, macro.len() - suffix.len() - 1);
    xcheck_clock_pkg::pin_count++;
  end

  always @(xcheck_clock_pkg::sample) begin
    if ($isunknown(pin)) begin
      xcheck_clock_pkg::unknown_count++;
      if (xcheck_clock_pkg::unknown_count <= xcheck_clock_pkg::report_limit)
        $display("XCHECK unknown macro clock %s.%s at %0.3f ns", macro, PIN, $realtime);
    end
  end

endmodule

// Bound into the macro models, which the RTL and every netlist share
bind fakeram7_128x64    xcheck_clock_pin #(.PIN("clk"))  u_xcheck_clk  (.pin(clk));
bind fakeregfile_128x64 xcheck_clock_pin #(.PIN("rclk")) u_xcheck_rclk (.pin(rclk));
bind fakeregfile_128x64 xcheck_clock_pin #(.PIN("wclk")) u_xcheck_wclk (.pin(wclk));
