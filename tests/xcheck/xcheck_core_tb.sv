// ============================================================================
// xcheck_core_tb.sv : known partition outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_core_tb;

  localparam int  UNKNOWN_EDGES = 4;
  localparam int  WATCH_CYCLES  = 400;
  localparam int  REPORT_LIMIT  = 20;
  localparam int  CLOCK_PINS    = 12;

  // The top's shortest reset of 8 hclk cycles (11.43 ns) reaches the
  // partition as 16 core_clk cycles of rst_n low.
  localparam int  RESET_EDGES   = 16;

  real  core_period_ns;
  logic core_clk = 1'b0;
  logic rst_n    = 1'bx;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      $fatal(1, "no +period_ns given");
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  logic [7:0]   scan_out;
  logic         st_valid;
  logic [8:0]   st_addr;
  logic [127:0] st_data;
  logic         sts_boundary;
  logic [3:0]   sts_iter;
  logic [11:0]  sts_weight;
  logic         sts_done;
  logic         mbist_done;
  logic [8:0]   mbist_fail;

  bfd_core dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .core_id      (3'd0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .bc_valid     (1'b0),
    .bc_kind      ('0),
    .bc_addr      ('0),
    .bc_data      ('0),
    .ctl_start    (1'b0),
    .ctl_stop     (1'b0),
    .ctl_resume   (1'b0),
    .ctl_send     (1'b0),
    .ctl_unload   (1'b0),
    .ctl_credit   (1'b0),
    .mbist_start  (1'b0),
    .st_valid     (st_valid),
    .st_addr      (st_addr),
    .st_data      (st_data),
    .sts_boundary (sts_boundary),
    .sts_iter     (sts_iter),
    .sts_weight   (sts_weight),
    .sts_done     (sts_done),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown_count = 0;
  int sample_count  = 0;

  initial xcheck_clock_pkg::report_limit = REPORT_LIMIT;

  task automatic check(input string name, input logic unknown);
    if (unknown) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("XCHECK unknown %s at %0.3f ns", name, $realtime);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (UNKNOWN_EDGES) @(posedge core_clk);
    #0.1;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    $display("XCHECK reset released at %0.3f ns after %0d core_clk cycles low", $realtime, RESET_EDGES);

    // Outputs between edges, macro clock pins in the middle of each phase
    fork
      repeat (WATCH_CYCLES) begin
        @(negedge core_clk);
        sample_count++;
        check("st_valid", $isunknown(st_valid));
        check("sts_boundary", $isunknown(sts_boundary));
        check("sts_iter", $isunknown(sts_iter));
        check("sts_weight", $isunknown(sts_weight));
        check("sts_done", $isunknown(sts_done));
        check("mbist_done", $isunknown(mbist_done));
        check("mbist_fail", $isunknown(mbist_fail));
      end
      repeat (WATCH_CYCLES) begin
        @(posedge core_clk);
        #(core_period_ns / 4.0);
        -> xcheck_clock_pkg::sample;
        #(core_period_ns / 2.0);
        -> xcheck_clock_pkg::sample;
      end
    join

    unknown_count += xcheck_clock_pkg::unknown_count;
    if (xcheck_clock_pkg::pin_count != CLOCK_PINS)
      $display("XCHECK FAIL %0d macro clock pins watched, not %0d", xcheck_clock_pkg::pin_count, CLOCK_PINS);
    else if (unknown_count == 0)
      $display("XCHECK PASS %0d samples, %0d macro clock pins at %0d points", sample_count, CLOCK_PINS,
               2 * WATCH_CYCLES);
    else
      $display("XCHECK FAIL %0d unknown values in %0d samples and %0d macro clock pins at %0d points",
               unknown_count, sample_count, CLOCK_PINS, 2 * WATCH_CYCLES);
    $finish;
  end

endmodule
