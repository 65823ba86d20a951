// ============================================================================
// mbist_gate_tb.sv : MBIST run over AHB on the netlists
// ============================================================================

`timescale 1ns/1ps

module mbist_gate_tb;

  localparam int  RESET_HCLKS   = 16;
  localparam int  CYCLE_LIMIT   = 20000;
  localparam int  WATCHDOG      = 30000;
  localparam int  COUNT_LIMIT   = 65535;
  localparam int  CORES         = 8;
  localparam int  MACROS        = 9;

  localparam logic [11:0] REG_MBIST_CTRL   = 12'h010;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h014;
  localparam logic [11:0] REG_MBIST_FAIL0  = 12'h018;
  localparam logic [11:0] REG_MBIST_FAIL1  = 12'h01C;
  localparam logic [11:0] REG_MBIST_FAIL2  = 12'h020;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  real  core_period_ns;
  real  hclk_period_ns;
  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || !$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
      $fatal(1, "no +period_ns and +hclk_period_ns given");
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #(hclk_period_ns / 2.0) hclk = ~hclk;
    join_none
  end

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [79:0]  scan_out;
  logic         rd_ready;
  logic         host_valid;
  logic [63:0]  host_data;
  logic         host_last;
  logic [15:0]  host_status;
  logic         fw_out_valid;
  logic [14:0]  fw_out_tag;
  logic [255:0] fw_out_data;

  // One slave on the bus, so its own ready closes the loop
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // ==========================================================================
  // Expected fail bits and the held partition
  // ==========================================================================

  // +expect_fail=<hex> gives the 72 fail bits of the planted macro faults.
  // +mbist_hold=<core> holds that partition's mbist_done port low, so the run
  // must end by the sequencer's count and mark all nine of its macros.
  logic [71:0] expected = '0;
  int          hold     = -1;

  initial begin
    void'($value$plusargs("expect_fail=%h", expected));
    void'($value$plusargs("mbist_hold=%d", hold));
    case (hold)
      -1: ;
      0: force dut.u_core0.mbist_done = 1'b0;
      1: force dut.u_core1.mbist_done = 1'b0;
      2: force dut.u_core2.mbist_done = 1'b0;
      3: force dut.u_core3.mbist_done = 1'b0;
      4: force dut.u_core4.mbist_done = 1'b0;
      5: force dut.u_core5.mbist_done = 1'b0;
      6: force dut.u_core6.mbist_done = 1'b0;
      7: force dut.u_core7.mbist_done = 1'b0;
      default: $fatal(1, "mbist_hold=%0d names no partition", hold);
    endcase
    if (hold >= 0)
      expected[MACROS * hold +: MACROS] = '1;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Signals move and are read at the falling edge, half a cycle from the
  // edge that samples them, so no gate-level race can reorder them.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                        output logic [31:0] data_out, output logic error);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data_in;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    data_out = ahb_hrdata;
    error    = (ahb_hresp !== 1'b0);
  endtask

  int problems = 0;

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, '0, data, error);
    if (error || $isunknown(data)) begin
      problems++;
      $display("MBIST error: read of %03h gave %08h, error %0d", address, data, error);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] status;
  logic [31:0] unused;
  logic        error;
  logic [71:0] fail;
  logic [31:0] word;
  int          start_cycle;
  int          span;
  int          counted;

  initial begin
    repeat (RESET_HCLKS) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (8) @(posedge hclk);

    access(1'b1, REG_MBIST_CTRL, 32'h1, unused, error);
    start_cycle = core_cycles;
    if (error) begin
      problems++;
      $display("MBIST error: the start got an ERROR response");
    end

    status = '0;
    while (status[0] !== 1'b1 && core_cycles - start_cycle < (hold >= 0 ? COUNT_LIMIT + WATCHDOG : WATCHDOG))
      read(REG_MBIST_STATUS, status);
    span    = core_cycles - start_cycle;
    counted = int'(status[31:16]);
    if (status[0] !== 1'b1) begin
      problems++;
      $display("MBIST error: not done after %0d core cycles", span);
    end

    read(REG_MBIST_FAIL0, word);
    fail[31:0] = word;
    read(REG_MBIST_FAIL1, word);
    fail[63:32] = word;
    read(REG_MBIST_FAIL2, word);
    fail[71:64] = word[7:0];

    // Pass or fail of every macro
    for (int core = 0; core < CORES; core++) begin
      string line;
      line = $sformatf("MBIST u_core%0d", core);
      for (int macro = 0; macro < MACROS; macro++) begin
        string name;
        name = macro < 3 ? $sformatf("u_dec%0d", macro) : macro < 6 ? $sformatf("u_hard%0d", macro - 3)
                                                                   : $sformatf("u_weak%0d", macro - 6);
        line = {line, $sformatf(" %s:%s", name, fail[MACROS * core + macro] === 1'b0 ? "pass" : "FAIL")};
      end
      $display("%s", line);
    end
    $display("MBIST fail bits %018h, expected %018h", fail, expected);
    if (fail !== expected) begin
      problems++;
      $display("MBIST error: fail bits %018h differ from the expected ones in %018h", fail, fail ^ expected);
    end
    if (status[2] !== |expected || status[1] !== 1'b0) begin
      problems++;
      $display("MBIST error: MBIST_STATUS %08h after done", status);
    end
    if (hold < 0 && (counted > CYCLE_LIMIT || span > CYCLE_LIMIT)) begin
      problems++;
      $display("MBIST error: run over %0d core cycles", CYCLE_LIMIT);
    end
    if (hold >= 0 && counted != COUNT_LIMIT) begin
      problems++;
      $display("MBIST error: u_core%0d held, but the run counts %0d cycles, not %0d", hold, counted, COUNT_LIMIT);
    end

    $display("MBIST cycles %0d counted by MBIST_STATUS, %0d from the start to the done read", counted, span);
    if (problems == 0)
      $display("MBIST PASS %0d cycles", counted);
    else
      $display("MBIST FAIL %0d problems", problems);
    $finish;
  end

endmodule
