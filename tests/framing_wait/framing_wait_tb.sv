// ============================================================================
// framing_wait_tb.sv : one-beat frames behind results that wait on host_
// ============================================================================

`timescale 1ns/1ps

module framing_wait_tb;

  localparam int RESET_HCLKS  = 16;
  localparam int REPORT_LIMIT = 30;
  localparam int FRAME_BEATS  = 288;
  localparam int FRAMES       = 5;
  localparam int BEATS_MAX    = 1024;
  localparam int HOST_MAX     = 1024;
  localparam int INPUT_CYCLES = 40000;
  localparam int QUIET_CYCLES = 200;
  localparam int OFFER_CYCLES = 100;

  localparam logic [11:0] REG_DECODE = 12'h004;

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
  logic         host_ready = 1'b1;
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
    .host_ready    (host_ready),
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
  // Frames and expected results
  // ==========================================================================

  // +frames holds frames A, B, C, D and E with rd_last in bit 128, and
  // +expect their results as {host_last, host_status, host_data}.
  logic [131:0] frame_mem  [BEATS_MAX];
  logic [83:0]  expect_mem [HOST_MAX];

  string frames_file;
  string expect_file;
  int    beat_total    = 0;
  int    expect_total  = 0;
  int    stall_beat    = 245;
  int    stall_cycles  = 4000;
  int    hold_cycles   = 3000;

  int frame_first   [FRAMES];
  int frame_length  [FRAMES];
  int result_first  [FRAMES];
  int result_length [FRAMES];

  string names [FRAMES] = '{"A", "B", "C", "D", "E"};

  int problems = 0;

  function automatic void problem(input string text);
    problems++;
    if (problems <= REPORT_LIMIT)
      $display("FRAMING error at %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    int frame;
    int result;
    if (!$value$plusargs("frames=%s", frames_file) || !$value$plusargs("expect=%s", expect_file))
      $fatal(1, "+frames and +expect are needed");
    void'($value$plusargs("beats=%d", beat_total));
    void'($value$plusargs("host_beats=%d", expect_total));
    void'($value$plusargs("stall_beat=%d", stall_beat));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    if (beat_total <= 0 || beat_total > BEATS_MAX || expect_total <= 0 || expect_total > HOST_MAX)
      $fatal(1, "lengths out of range: %0d beats, %0d host beats", beat_total, expect_total);
    $readmemh(frames_file, frame_mem, 0, beat_total - 1);
    $readmemh(expect_file, expect_mem, 0, expect_total - 1);

    // Frame and result bounds from the last flags
    frame  = 0;
    result = 0;
    frame_first[0]  = 0;
    result_first[0] = 0;
    for (int index = 0; index < beat_total; index++) begin
      if (frame_mem[index][128] === 1'b1) begin
        if (frame == FRAMES)
          $fatal(1, "+frames holds more than %0d frames", FRAMES);
        frame_length[frame] = index + 1 - frame_first[frame];
        frame++;
        if (frame < FRAMES)
          frame_first[frame] = index + 1;
      end
    end
    for (int index = 0; index < expect_total; index++) begin
      if (expect_mem[index][80] === 1'b1) begin
        if (result == FRAMES)
          $fatal(1, "+expect holds more than %0d results", FRAMES);
        result_length[result] = index + 1 - result_first[result];
        result++;
        if (result < FRAMES)
          result_first[result] = index + 1;
      end
    end
    if (frame != FRAMES || result != FRAMES)
      $fatal(1, "%0d frames and %0d results given, %0d needed", frame, result, FRAMES);
  end

  // ==========================================================================
  // Stream driver and monitor
  // ==========================================================================

  // Beats and host_ready are driven at the falling edge and everything is
  // judged a quarter period later, before the rising edge that transfers.
  longint cycle        = 0;
  int     beat         = 0;
  int     beat_end     = 0;
  bit     taken        = 1'b0;
  int     frames_taken = 0;
  int     frame_edge   [FRAMES];
  bit     close_next   = 1'b0;

  // Results
  int          host_beat      = 0;
  int          results_seen   = 0;
  int          result_beat    = 0;
  int          delivered_edge [FRAMES];
  logic [15:0] run_status;
  int          run_start      = 0;
  int          result_limit   = 3;
  string       status_runs;

  // After a framing-error frame rd_ready must stay low until the results of
  // all frames before it are delivered.
  bit     wait_active  = 1'b0;
  int     wait_target  = 0;
  int     wait_frame   = -1;
  int     wait_high    = 0;

  // host_ready stall of the first input
  bit     stall_armed   = 1'b0;
  longint stall_release = -1;

  function automatic string beat_text(input logic [83:0] word);
    return $sformatf("last %0d status %04h data %016h", word[80], word[79:64], word[63:0]);
  endfunction

  function automatic string status_run(input logic [15:0] status, input int first, input int last);
    if (first == last)
      return $sformatf("%04h on beat %0d", status, first);
    return $sformatf("%04h on beats %0d to %0d", status, first, last);
  endfunction

  task automatic end_result();
    if (status_runs.len() > 0)
      status_runs = {status_runs, ", "};
    status_runs = {status_runs, status_run(run_status, run_start, result_beat - 1)};
    $display("FRAMING result %0d (frame %s): status %s, delivered at cycle %0d", results_seen, names[results_seen],
             status_runs, cycle);
    delivered_edge[results_seen] = int'(cycle);
    results_seen++;
    result_beat = 0;
    status_runs = "";
  endtask

  task automatic check_host();
    logic [83:0] actual;
    logic [83:0] expected;
    actual = {3'b000, host_last, host_status, host_data};
    if (results_seen >= result_limit) begin
      problem($sformatf("host_ beat after the last result: %s", beat_text(actual)));
      return;
    end
    expected = expect_mem[host_beat];
    if (actual !== expected)
      problem($sformatf("result %0d (frame %s) beat %0d: expected %s, got %s", results_seen, names[results_seen],
                        result_beat, beat_text(expected), beat_text(actual)));
    if (result_beat == 0) begin
      run_status = host_status;
      run_start  = 0;
    end else if (host_status !== run_status) begin
      problem($sformatf("result %0d (frame %s): status %04h on beat %0d after %s", results_seen, names[results_seen],
                        host_status, result_beat, status_run(run_status, run_start, result_beat - 1)));
      if (status_runs.len() > 0)
        status_runs = {status_runs, ", "};
      status_runs = {status_runs, status_run(run_status, run_start, result_beat - 1)};
      run_status = host_status;
      run_start  = result_beat;
    end
    if (stall_armed && results_seen == 0 && result_beat == stall_beat) begin
      stall_armed   = 1'b0;
      stall_release = cycle + stall_cycles + 1;
      $display("FRAMING host_ready low after beat %0d of result 0 at cycle %0d, for %0d cycles", stall_beat, cycle,
               stall_cycles);
    end
    host_beat++;
    result_beat++;
    if (host_last === 1'b1 || result_beat == result_length[results_seen]) begin
      if (host_last !== 1'b1 || result_beat != result_length[results_seen])
        problem($sformatf("result %0d (frame %s) ended after %0d beats, %0d expected", results_seen,
                          names[results_seen], result_beat, result_length[results_seen]));
      end_result();
      if (wait_active && results_seen >= wait_target) begin
        wait_active = 1'b0;
        $display("FRAMING results before frame %s delivered at cycle %0d, rd_ready high in %0d cycles of the wait",
                 names[wait_frame], cycle, wait_high);
      end
    end
  endtask

  always begin
    bit accept;
    @(negedge core_clk);
    cycle++;
    if (taken)
      beat++;
    if (stall_release >= 0 && cycle >= stall_release) begin
      host_ready    = 1'b1;
      stall_release = -1;
    end else if (stall_release >= 0) begin
      host_ready = 1'b0;
    end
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
    accept = rd_valid && (rd_ready === 1'b1);
    taken  = accept;

    if (close_next && rd_ready !== 1'b0)
      problem("rd_ready is high in the cycle after the edge that took a last beat");
    if (wait_active && rd_ready !== 1'b0) begin
      if (wait_high == 0)
        problem($sformatf("rd_ready rose %0d edges after the edge that took frame %s's beat, with %0d of %0d beats of result %0d (frame %s) delivered",
                          cycle - frame_edge[wait_frame] - 1, names[wait_frame], result_beat,
                          result_length[results_seen], results_seen, names[results_seen]));
      wait_high++;
    end

    if (host_valid === 1'b1 && host_ready === 1'b1)
      check_host();

    close_next = accept && rd_last;
    if (accept && rd_last) begin
      frame_edge[frames_taken] = int'(cycle);
      $display("FRAMING frame %s's last beat taken at cycle %0d, %0d results delivered", names[frames_taken], cycle,
               results_seen);
      if (frame_length[frames_taken] != FRAME_BEATS && results_seen < frames_taken) begin
        wait_active = 1'b1;
        wait_target = frames_taken;
        wait_frame  = frames_taken;
        wait_high   = 0;
      end
      frames_taken++;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    data = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      problem($sformatf("read of %03h got an ERROR response", address));
  endtask

  // ==========================================================================
  // Inputs
  // ==========================================================================

  task automatic reset_both();
    @(negedge hclk);
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (RESET_HCLKS) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  task automatic wait_results(input int count, input string what);
    longint start;
    start = cycle;
    while (results_seen < count) begin
      @(negedge core_clk);
      if (cycle - start > INPUT_CYCLES) begin
        problem($sformatf("%s: %0d of %0d results within %0d cycles (%0d of %0d beats taken)", what, results_seen,
                          count, INPUT_CYCLES, beat, beat_end));
        return;
      end
    end
    repeat (QUIET_CYCLES) @(negedge core_clk);
  endtask

  logic [31:0] word;

  initial begin
    #0.1;
    repeat (RESET_HCLKS) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (8) @(posedge hclk);
    read(REG_DECODE, word);
    if (word !== 32'h0000_0023)
      problem($sformatf("DECODE reads %08h after reset, 00000023 expected", word));

    // Input 1: A, B and C back to back, host_ready low for a while after
    // beat 245 of A's result
    $display("FRAMING input 1: frames A (%0d beats), B (%0d) and C (%0d), host_ready stalled after beat %0d of A",
             frame_length[0], frame_length[1], frame_length[2], stall_beat);
    stall_armed = 1'b1;
    @(negedge core_clk);
    beat_end = frame_first[3];
    wait_results(3, "input 1");
    if (frames_taken < 3)
      problem($sformatf("input 1: %0d of 3 frames taken", frames_taken));
    else if (frame_edge[1] > delivered_edge[0] && results_seen > 0)
      problem($sformatf("input 1: B's beat taken at cycle %0d, after A's result was delivered at %0d, so no result waited behind it",
                        frame_edge[1], delivered_edge[0]));
    if (stall_armed)
      problem("input 1: host_ready never fell, A's result did not reach its stall beat");

    // Input 2: two one-beat frames with host_ready low throughout
    reset_both();
    results_seen = 3;
    result_beat  = 0;
    host_beat    = result_first[3];
    frames_taken = 3;
    wait_active  = 1'b0;
    stall_armed  = 1'b0;
    result_limit = FRAMES;
    $display("FRAMING input 2: frames D and E of one beat each, host_ready low for %0d cycles from the first offer",
             OFFER_CYCLES + hold_cycles);
    @(negedge core_clk);
    host_ready = 1'b0;
    beat       = frame_first[3];
    beat_end   = beat_total;
    repeat (OFFER_CYCLES) @(negedge core_clk);
    if (frames_taken < FRAMES)
      problem($sformatf("input 2: %0d of 2 frames taken within %0d cycles, though no earlier result was owed for D",
                        frames_taken - 3, OFFER_CYCLES));
    repeat (hold_cycles) @(negedge core_clk);
    host_ready = 1'b1;
    wait_results(FRAMES, "input 2");

    if (problems == 0)
      $display("FRAMING PASS %0d results in order A to E, rd_ready low in every framing-error wait", results_seen);
    else
      $display("FRAMING FAIL %0d problems, %0d results", problems, results_seen);
    $finish;
  end

endmodule
