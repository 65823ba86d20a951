// ============================================================================
// codewords_tb.sv : schedules and frames from a list, results recorded
// ============================================================================

`timescale 1ns/1ps

module codewords_tb;

  localparam int RESET_HCLKS   = 16;
  localparam int REPORT_LIMIT  = 20;
  localparam int RESULT_BEATS  = 256;
  localparam int BEATS_MAX     = 65536;
  localparam int PROGRAM_MAX   = 1024;

  localparam logic [3:0] STEP_WRITE  = 4'd1;
  localparam logic [3:0] STEP_FRAMES = 4'd2;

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
  // Inputs and record
  // ==========================================================================

  // +frames holds the beats with rd_last in bit 128, +program the steps as
  // {kind, address, data}. Every host_ beat goes to +received as
  // "result last status data".
  logic [131:0] frame_mem   [BEATS_MAX];
  logic [47:0]  program_mem [PROGRAM_MAX];

  string frames_file;
  string program_file;
  string received_file;
  int    beat_total    = 0;
  int    step_total    = 0;
  int    result_cycles = 20000;
  int    received;

  int problems = 0;

  function automatic void problem(input string text);
    problems++;
    if (problems <= REPORT_LIMIT)
      $display("CODEWORDS error at %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    if (!$value$plusargs("frames=%s", frames_file) || !$value$plusargs("program=%s", program_file)
        || !$value$plusargs("received=%s", received_file))
      $fatal(1, "+frames, +program and +received are needed");
    void'($value$plusargs("beats=%d", beat_total));
    void'($value$plusargs("steps=%d", step_total));
    void'($value$plusargs("result_cycles=%d", result_cycles));
    if (beat_total <= 0 || beat_total > BEATS_MAX || step_total <= 0 || step_total > PROGRAM_MAX)
      $fatal(1, "lengths out of range: %0d beats, %0d steps", beat_total, step_total);
    $readmemh(frames_file, frame_mem, 0, beat_total - 1);
    $readmemh(program_file, program_mem, 0, step_total - 1);
    received = $fopen(received_file, "w");
    if (received == 0)
      $fatal(1, "cannot write %s", received_file);
  end

  // ==========================================================================
  // Frame stream and results
  // ==========================================================================

  // Beats are driven at the falling edge and judged a quarter period later,
  // before the rising edge that takes them.
  bit         taken         = 1'b0;
  int         beat          = 0;
  int         beat_end      = 0;
  int         host_beat     = 0;
  int         results_seen  = 0;
  int         idle_cycles   = 0;
  logic [15:0] result_status;

  task automatic check_host();
    if ($isunknown({host_last, host_status, host_data}))
      problem($sformatf("result %0d beat %0d has unknown bits", results_seen, host_beat));
    if (host_beat == 0)
      result_status = host_status;
    else if (host_status !== result_status)
      problem($sformatf("result %0d: status %04h on beat %0d, %04h on beat 0", results_seen, host_status, host_beat,
                        result_status));
    $fdisplay(received, "%0d %0d %04h %016h", results_seen, host_last, host_status, host_data);
    host_beat++;
    idle_cycles = 0;
    if (host_last === 1'b1) begin
      if (host_beat != RESULT_BEATS && !(host_beat == 1 && host_status[15]))
        problem($sformatf("result %0d ended after %0d beats", results_seen, host_beat));
      host_beat = 0;
      results_seen++;
    end else if (host_beat == RESULT_BEATS) begin
      problem($sformatf("result %0d has no host_last on beat %0d", results_seen, RESULT_BEATS - 1));
    end
  endtask

  always begin
    @(negedge core_clk);
    if (taken)
      beat++;
    if (beat < beat_end) begin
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
    if (host_valid === 1'b1)
      check_host();
    else
      idle_cycles++;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    if (ahb_hresp !== 1'b0)
      problem($sformatf("write of %08h to %03h got an ERROR response", data, address));
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  // A write step waits for the stream to be idle, so each group of frames
  // decodes with the values written before it.
  int frames_sent = 0;
  bit stalled     = 1'b0;

  task automatic frames(input int count);
    int frame_end;
    frame_end = beat_end;
    for (int index = 0; index < count; index++) begin
      while (frame_end < beat_total && frame_mem[frame_end][128] !== 1'b1)
        frame_end++;
      frame_end++;
    end
    if (frame_end > beat_total)
      $fatal(1, "the frames file ends inside frame %0d", frames_sent + count - 1);
    @(negedge core_clk);
    frames_sent += count;
    beat_end     = frame_end;
    idle_cycles  = 0;
    while (results_seen < frames_sent) begin
      @(negedge core_clk);
      if (idle_cycles > result_cycles) begin
        problem($sformatf("time-out: %0d of %0d results, none for %0d core cycles (%0d of %0d beats taken)",
                          results_seen, frames_sent, result_cycles, beat, beat_end));
        stalled = 1'b1;
        return;
      end
    end
  endtask

  initial begin
    logic [47:0] entry;
    repeat (RESET_HCLKS) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (8) @(posedge hclk);

    for (int index = 0; index < step_total && !stalled; index++) begin
      entry = program_mem[index];
      case (entry[47:44])
        STEP_WRITE:  write(entry[43:32], entry[31:0]);
        STEP_FRAMES: frames(int'(entry[31:0]));
        default:     $fatal(1, "step %0d has no known kind: %012h", index, entry);
      endcase
    end

    repeat (100) @(negedge core_clk);
    if (host_valid === 1'b1 || host_beat != 0)
      problem($sformatf("host_ beats after the last result (%0d results owed)", frames_sent));
    $fclose(received);
    if (problems == 0)
      $display("CODEWORDS DONE %0d results of %0d frames", results_seen, frames_sent);
    else
      $display("CODEWORDS FAIL %0d problems, %0d results of %0d frames", problems, results_seen, frames_sent);
    $finish;
  end

endmodule
