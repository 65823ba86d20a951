// ============================================================================
// xcheck_top_tb.sv : known control outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module xcheck_top_tb;

  localparam int  RESET_HCLKS    = 8;
  localparam int  UNKNOWN_HCLKS  = 3;
  localparam int  WATCH_CYCLES   = 400;
  localparam int  FW_KNOWN_EDGES = 3;
  localparam int  REPORT_LIMIT   = 20;
  localparam int  CLOCK_PINS     = 96;

  // ==========================================================================
  // Clocks, resets and inputs
  // ==========================================================================

  real  core_period_ns;
  real  hclk_period_ns;
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || !$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
      $fatal(1, "no +period_ns and +hclk_period_ns given");
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #(hclk_period_ns / 2.0) hclk = ~hclk;
    join_none
  end

  // Both resets start unknown and are then held low for exactly their
  // minimum length.
  logic core_rst_n = 1'bx;
  logic hresetn    = 1'bx;

  logic [79:0]  scan_out;
  logic         rd_ready;
  logic         host_valid;
  logic [63:0]  host_data;
  logic         host_last;
  logic [15:0]  host_status;
  logic         fw_out_valid;
  logic [14:0]  fw_out_tag;
  logic [255:0] fw_out_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  bfd_top dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .rd_valid      (1'b0),
    .rd_data       ('0),
    .rd_last       (1'b0),
    .rd_ready      (rd_ready),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_last     (host_last),
    .host_status   (host_status),
    .host_ready    (1'b1),
    .fw_in_valid   (1'b0),
    .fw_in_tag     ('0),
    .fw_in_data    ('0),
    .fw_out_valid  (fw_out_valid),
    .fw_out_tag    (fw_out_tag),
    .fw_out_data   (fw_out_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Control outputs, top pins and partition pins
  // ==========================================================================

  logic [7:0]  core_st_valid;
  logic [7:0]  core_sts_boundary;
  logic [7:0]  core_sts_done;
  logic [7:0]  core_mbist_done;
  logic [31:0] core_sts_iter;
  logic [95:0] core_sts_weight;
  logic [71:0] core_mbist_fail;

  assign core_st_valid     = {dut.u_core7.st_valid, dut.u_core6.st_valid, dut.u_core5.st_valid, dut.u_core4.st_valid,
                              dut.u_core3.st_valid, dut.u_core2.st_valid, dut.u_core1.st_valid, dut.u_core0.st_valid};
  assign core_sts_boundary = {dut.u_core7.sts_boundary, dut.u_core6.sts_boundary, dut.u_core5.sts_boundary,
                              dut.u_core4.sts_boundary, dut.u_core3.sts_boundary, dut.u_core2.sts_boundary,
                              dut.u_core1.sts_boundary, dut.u_core0.sts_boundary};
  assign core_sts_done     = {dut.u_core7.sts_done, dut.u_core6.sts_done, dut.u_core5.sts_done, dut.u_core4.sts_done,
                              dut.u_core3.sts_done, dut.u_core2.sts_done, dut.u_core1.sts_done, dut.u_core0.sts_done};
  assign core_mbist_done   = {dut.u_core7.mbist_done, dut.u_core6.mbist_done, dut.u_core5.mbist_done,
                              dut.u_core4.mbist_done, dut.u_core3.mbist_done, dut.u_core2.mbist_done,
                              dut.u_core1.mbist_done, dut.u_core0.mbist_done};
  assign core_sts_iter     = {dut.u_core7.sts_iter, dut.u_core6.sts_iter, dut.u_core5.sts_iter, dut.u_core4.sts_iter,
                              dut.u_core3.sts_iter, dut.u_core2.sts_iter, dut.u_core1.sts_iter, dut.u_core0.sts_iter};
  assign core_sts_weight   = {dut.u_core7.sts_weight, dut.u_core6.sts_weight, dut.u_core5.sts_weight,
                              dut.u_core4.sts_weight, dut.u_core3.sts_weight, dut.u_core2.sts_weight,
                              dut.u_core1.sts_weight, dut.u_core0.sts_weight};
  assign core_mbist_fail   = {dut.u_core7.mbist_fail, dut.u_core6.mbist_fail, dut.u_core5.mbist_fail,
                              dut.u_core4.mbist_fail, dut.u_core3.mbist_fail, dut.u_core2.mbist_fail,
                              dut.u_core1.mbist_fail, dut.u_core0.mbist_fail};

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

  task automatic check_outputs(input bit with_fw);
    sample_count++;
    check("rd_ready", $isunknown(rd_ready));
    check("host_valid", $isunknown(host_valid));
    check("host_last", $isunknown(host_last));
    check("host_status", $isunknown(host_status));
    check("ahb_hreadyout", $isunknown(ahb_hreadyout));
    check("ahb_hresp", $isunknown(ahb_hresp));
    check("u_core*.st_valid", $isunknown(core_st_valid));
    check("u_core*.sts_boundary", $isunknown(core_sts_boundary));
    check("u_core*.sts_iter", $isunknown(core_sts_iter));
    check("u_core*.sts_weight", $isunknown(core_sts_weight));
    check("u_core*.sts_done", $isunknown(core_sts_done));
    check("u_core*.mbist_done", $isunknown(core_mbist_done));
    check("u_core*.mbist_fail", $isunknown(core_mbist_fail));
    if (with_fw) begin
      check("fw_out_valid", $isunknown(fw_out_valid));
      check("fw_out_tag", $isunknown(fw_out_tag));
      check("fw_out_data", $isunknown(fw_out_data));
    end
  endtask

  // The stations have no reset, so fw_out_ is judged from its third edge on
  int core_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (UNKNOWN_HCLKS) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (RESET_HCLKS) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    $display("XCHECK reset released at %0.3f ns after %0d hclk cycles low", $realtime, RESET_HCLKS);

    // Every core_clk and hclk sample from the release on, and the macro
    // clock pins in the middle of each core_clk phase
    fork
      repeat (WATCH_CYCLES) begin
        @(negedge core_clk);
        check_outputs(core_edges >= FW_KNOWN_EDGES);
      end
      repeat (WATCH_CYCLES / 2) begin
        @(negedge hclk);
        check_outputs(core_edges >= FW_KNOWN_EDGES);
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
