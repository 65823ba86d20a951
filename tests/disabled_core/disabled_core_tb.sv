// ============================================================================
// disabled_core_tb.sv : sustained decodes with one partition held silent
// ============================================================================

`timescale 1ns/1ps

module disabled_core_tb;

  localparam int  UNKNOWN_HCLKS  = 3;
  localparam int  RESET_HCLKS    = 16;
  localparam int  FW_KNOWN_EDGES = 3;
  localparam int  DRAIN_CYCLES   = 2000;
  localparam int  REPORT_LIMIT   = 20;
  localparam int  CORES          = 8;

  localparam int  BEATS_MAX      = 8192;
  localparam int  HOST_MAX       = 8192;
  localparam int  CONFIG_MAX     = 64;

  localparam logic [11:0] REG_RESULT      = 12'h00C;
  localparam logic [11:0] REG_CORE_ENABLE = 12'h024;
  localparam logic [11:0] REG_CORE_BASE   = 12'h040;

  // ==========================================================================
  // Clocks and design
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

  // Both resets start unknown, as at power-up
  logic core_rst_n = 1'bx;
  logic hresetn    = 1'bx;

  logic         rd_valid   = 1'b0;
  logic [127:0] rd_data    = '0;
  logic         rd_last    = 1'b0;
  logic         rd_ready;
  logic         host_valid;
  logic [63:0]  host_data;
  logic         host_last;
  logic [15:0]  host_status;
  logic         fw_out_valid;
  logic [14:0]  fw_out_tag;
  logic [255:0] fw_out_data;
  logic [79:0]  scan_out;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // One slave on the bus, so its own ready closes the loop
  bfd_top dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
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

  // ==========================================================================
  // Inputs from the reference model
  // ==========================================================================

  // +frames, +expect and +config name hex files in the layout of the cases,
  // +beats, +results and +writes their lengths. +mask is the CORE_ENABLE
  // value and +disabled the partition whose status ports are held at 0.
  logic [131:0] frame_mem  [BEATS_MAX];
  logic [83:0]  expect_mem [HOST_MAX];
  logic [63:0]  config_mem [CONFIG_MAX];

  string       frames_file;
  string       expect_file;
  string       config_file;
  int          beat_total    = 0;
  int          result_total  = 0;
  int          write_total   = 0;
  int          result_cycles = 20000;
  int          disabled      = -1;
  logic [7:0]  mask          = 8'hFF;

  int problems = 0;

  function automatic void problem(input string text);
    problems++;
    if (problems <= REPORT_LIMIT)
      $display("DISABLED error at %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    if (!$value$plusargs("frames=%s", frames_file) || !$value$plusargs("expect=%s", expect_file)
        || !$value$plusargs("config=%s", config_file))
      $fatal(1, "+frames, +expect and +config are needed");
    void'($value$plusargs("beats=%d", beat_total));
    void'($value$plusargs("results=%d", result_total));
    void'($value$plusargs("writes=%d", write_total));
    void'($value$plusargs("result_cycles=%d", result_cycles));
    void'($value$plusargs("disabled=%d", disabled));
    void'($value$plusargs("mask=%h", mask));
    if (beat_total <= 0 || beat_total > BEATS_MAX || result_total <= 0 || write_total > CONFIG_MAX)
      $fatal(1, "lengths out of range: %0d beats, %0d results, %0d writes", beat_total, result_total, write_total);
    $readmemh(frames_file, frame_mem, 0, beat_total - 1);
    $readmemh(expect_file, expect_mem);
    if (write_total > 0)
      $readmemh(config_file, config_mem, 0, write_total - 1);
  end

  // ==========================================================================
  // Silent partition
  // ==========================================================================

  // The force names the partition's own ports, which the RTL and the
  // netlists share, and holds them from time zero as a partition would that
  // timed out in MBIST and never reports again.
  `define HOLD_STATUS(core) \
    begin \
      force dut.core.sts_boundary = 1'b0; \
      force dut.core.sts_iter     = '0; \
      force dut.core.sts_weight   = '0; \
      force dut.core.sts_done     = 1'b0; \
      force dut.core.mbist_done   = 1'b0; \
    end

  initial begin
    #0;
    case (disabled)
      -1: ;
      0: `HOLD_STATUS(u_core0)
      1: `HOLD_STATUS(u_core1)
      2: `HOLD_STATUS(u_core2)
      3: `HOLD_STATUS(u_core3)
      4: `HOLD_STATUS(u_core4)
      5: `HOLD_STATUS(u_core5)
      6: `HOLD_STATUS(u_core6)
      7: `HOLD_STATUS(u_core7)
      default: $fatal(1, "+disabled=%0d names no partition", disabled);
    endcase
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  // Sampled once a core cycle, between edges, from the reset release on.
  // host_data has no reset and is judged where host_valid qualifies it, and
  // the unclocked fw_ stations from their third edge.
  bit watch        = 1'b0;
  int core_edges   = 0;
  int unknown_seen = 0;
  int sample_count = 0;

  always @(posedge core_clk) begin
    if (watch)
      core_edges <= core_edges + 1;
  end

  task automatic unknown(input string name, input logic bad);
    if (bad) begin
      unknown_seen++;
      if (unknown_seen <= REPORT_LIMIT)
        $display("DISABLED unknown %s at %0.3f ns", name, $realtime);
    end
  endtask

  task automatic check_outputs();
    sample_count++;
    unknown("rd_ready", $isunknown(rd_ready));
    unknown("host_valid", $isunknown(host_valid));
    unknown("host_last", $isunknown(host_last));
    unknown("host_status", $isunknown(host_status));
    unknown("host_data", host_valid === 1'b1 && $isunknown(host_data));
    unknown("ahb_hreadyout", $isunknown(ahb_hreadyout));
    unknown("ahb_hresp", $isunknown(ahb_hresp));
    if (core_edges >= FW_KNOWN_EDGES) begin
      unknown("fw_out_valid", $isunknown(fw_out_valid));
      unknown("fw_out_tag", $isunknown(fw_out_tag));
      unknown("fw_out_data", $isunknown(fw_out_data));
    end
  endtask

  // ==========================================================================
  // Frame stream and results
  // ==========================================================================

  // Beats are driven at the falling edge and judged just before the rising
  // edge that takes them, so no zero-delay race in a netlist reorders them.
  bit     traffic       = 1'b0;
  bit     taken         = 1'b0;
  bit     timed_out     = 1'b0;
  int     beat          = 0;
  int     host_beat     = 0;
  int     results_seen  = 0;
  int     extra_beats   = 0;
  int     idle_cycles   = 0;
  longint traffic_cycle = 0;
  longint core_cycles   = 0;

  function automatic string beat_text(input logic [83:0] word);
    return $sformatf("last %0d status %04h data %016h", word[80], word[79:64], word[63:0]);
  endfunction

  task automatic check_host();
    logic [83:0] actual;
    logic [83:0] expected;
    actual = {3'b000, host_last, host_status, host_data};
    if (results_seen >= result_total) begin
      extra_beats++;
      problem($sformatf("host_ beat after the last result: %s", beat_text(actual)));
      return;
    end
    expected = expect_mem[host_beat];
    if (actual !== expected)
      problem($sformatf("result %0d beat %0d: expected %s, got %s", results_seen, host_beat % 256,
                        beat_text(expected), beat_text(actual)));
    host_beat++;
    idle_cycles = 0;
    if (host_last === 1'b1) begin
      if (results_seen < 4 || results_seen == result_total - 1)
        $display("DISABLED result %0d status %04h at core cycle %0d", results_seen, host_status,
                 core_cycles - traffic_cycle);
      results_seen++;
    end
  endtask

  always begin
    @(negedge core_clk);
    core_cycles++;
    if (taken)
      beat++;
    if (traffic && beat < beat_total) begin
      rd_valid = 1'b1;
      rd_data  = frame_mem[beat][127:0];
      rd_last  = frame_mem[beat][128];
    end else begin
      rd_valid = 1'b0;
      rd_data  = '0;
      rd_last  = 1'b0;
    end

    #(core_period_ns / 4.0);
    taken = rd_valid && (rd_ready === 1'b1);
    if (watch)
      check_outputs();
    if (host_valid === 1'b1)
      check_host();
    if (traffic && results_seen < result_total) begin
      idle_cycles++;
      if (idle_cycles > result_cycles)
        timed_out = 1'b1;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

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

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    access(1'b1, address, data, unused, error);
    if (error)
      problem($sformatf("write of %08h to %03h got an ERROR response", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, '0, data, error);
    if (error || $isunknown(data))
      problem($sformatf("read of %03h gave %08h, error %0d", address, data, error));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] word;
  logic [83:0] last_beat;

  initial begin
    repeat (UNKNOWN_HCLKS) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (RESET_HCLKS) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    watch      = 1'b1;
    repeat (8) @(posedge hclk);

    // Configuration and enables
    for (int index = 0; index < write_total; index++)
      write(config_mem[index][43:32], config_mem[index][31:0]);
    write(REG_CORE_ENABLE, {24'd0, mask});
    read(REG_CORE_ENABLE, word);
    if (word !== {24'd0, mask})
      problem($sformatf("CORE_ENABLE reads %08h after a write of %02h", word, mask));
    $display("DISABLED CORE_ENABLE %02h, u_core%0d status held at 0, %0d frames of %0d beats",
             mask, disabled, result_total, beat_total);

    // Back-to-back frames
    @(negedge core_clk);
    traffic_cycle = core_cycles;
    traffic       = 1'b1;
    wait (results_seen == result_total || timed_out);
    if (timed_out) begin
      problem($sformatf("time-out: %0d of %0d results, none for %0d core cycles (%0d of %0d beats taken)",
                        results_seen, result_total, result_cycles, beat, beat_total));
    end else begin
      $display("DISABLED %0d results in %0d core cycles", results_seen, core_cycles - traffic_cycle);
      repeat (DRAIN_CYCLES) @(negedge core_clk);

      // Registers after the traffic
      last_beat = expect_mem[host_beat - 1];
      read(REG_RESULT, word);
      if (word[15:0] !== last_beat[79:64])
        problem($sformatf("RESULT reads %08h, the last result's status is %04h", word, last_beat[79:64]));
      read(REG_CORE_ENABLE, word);
      if (word !== {24'd0, mask})
        problem($sformatf("CORE_ENABLE reads %08h after the traffic, %02h was written", word, mask));
      if (disabled >= 0) begin
        read(REG_CORE_BASE + 12'(16 * disabled + 8), word);
        if (word !== 32'd0)
          problem($sformatf("CORE_WEIGHT(%0d) reads %08h although its partition never reported", disabled, word));
      end
    end

    if (unknown_seen > 0)
      problem($sformatf("%0d unknown outputs in %0d samples", unknown_seen, sample_count));
    if (problems == 0)
      $display("DISABLED PASS %0d results, %0d samples", results_seen, sample_count);
    else
      $display("DISABLED FAIL %0d problems, %0d of %0d results, %0d unknown in %0d samples", problems,
               results_seen, result_total, unknown_seen, sample_count);
    $finish;
  end

endmodule
