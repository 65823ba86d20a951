// ============================================================================
// mbist_race_tb.sv : MBIST starts around first beats and owed results
// ============================================================================

`timescale 1ns/1ps

module mbist_race_tb;

  localparam int  OFFSETS            = 16;
  localparam int  DECODE_WAIT        = 300;
  localparam int  UNLOAD_WAIT        = 64;
  localparam int  DECODE_START_LIMIT = 31;
  localparam int  TRIAL_CYCLES       = 40000;
  localparam int  REPORT_LIMIT       = 20;
  localparam int  FRAME_BEATS        = 288;
  localparam int  RESULT_BEATS       = 256;
  localparam int  BEATS_MAX          = 4096;
  localparam int  HOST_MAX           = 4096;
  localparam real HCLK_RATIO         = 2.003;

  localparam logic [11:0] REG_MBIST_CTRL   = 12'h010;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h014;

  typedef enum int {OWED_LAST_BEAT, OWED_DECODE, OWED_UNLOAD_HELD, OWED_UNLOAD} owed_point_t;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;
  real  period_ns  = 0.667;

  // hclk runs at the locked bench's ratio, so its phase drifts across the
  // core clock from one start to the next.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever #(period_ns * HCLK_RATIO / 2.0) hclk = ~hclk;
    join
  end

  logic         rd_valid   = 1'b0;
  logic [127:0] rd_data    = '0;
  logic         rd_last    = 1'b0;
  logic         rd_ready;
  logic         host_ready = 1'b1;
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
  // Case files
  // ==========================================================================

  // +frames and +expect name hex files in the layout of the cases, +beats
  // their beat count. The case must decode with the reset configuration.
  logic [131:0] frame_mem  [BEATS_MAX];
  logic [83:0]  expect_mem [HOST_MAX];

  string frames_file;
  string expect_file;
  int    beat_total  = 0;
  int    frame_total = 0;

  int problems = 0;

  function automatic void problem(input string text);
    problems++;
    if (problems <= REPORT_LIMIT)
      $display("MBIST_RACE error at %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    if (!$value$plusargs("frames=%s", frames_file) || !$value$plusargs("expect=%s", expect_file))
      $fatal(1, "+frames and +expect are needed");
    void'($value$plusargs("beats=%d", beat_total));
    if (beat_total < FRAME_BEATS || beat_total > BEATS_MAX || beat_total % FRAME_BEATS != 0)
      $fatal(1, "+beats=%0d is no whole number of frames", beat_total);
    frame_total = beat_total / FRAME_BEATS;
    $readmemh(frames_file, frame_mem, 0, beat_total - 1);
    $readmemh(expect_file, expect_mem, 0, frame_total * RESULT_BEATS - 1);
  end

  // ==========================================================================
  // Frame driver
  // ==========================================================================

  int send_frame = -1;
  int send_beat  = 0;

  always @(negedge core_clk) begin
    if (send_frame >= 0) begin
      rd_valid = 1'b1;
      rd_data  = frame_mem[FRAME_BEATS * send_frame + send_beat][127:0];
      rd_last  = frame_mem[FRAME_BEATS * send_frame + send_beat][128];
    end else begin
      rd_valid = 1'b0;
      rd_data  = '0;
      rd_last  = 1'b0;
    end
  end

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  // Signals are read at each rising edge before it updates them, so each
  // value is the one of the cycle that the edge ends. The start's two steps
  // are watched on the register block's own outputs.
  longint cycle            = 0;
  longint take_edge        = -1;
  longint grant_edge       = -1;
  longint offer_edge       = -1;
  longint first_edge       = -1;
  longint last_edge        = -1;
  int     takes            = 0;
  int     grants           = 0;
  int     frames_open      = 0;
  int     results_seen     = 0;
  int     host_beat        = 0;
  int     decode_starts    = 0;
  int     decode_min       = 1 << 30;
  int     decode_max       = 0;
  bit     close_expected   = 1'b0;
  bit     take_before      = 1'b0;
  bit     take_loader_idle = 1'b0;
  bit     take_host_valid  = 1'b0;
  bit     reopen_watch     = 1'b0;
  longint decode_edge      = -1;
  longint decode_end_edge  = -1;
  longint host_first_edge  = -1;
  bit     accept_before    = 1'b0;
  int     result_frame [$];

  always @(posedge core_clk) begin
    bit take_now;
    bit grant_now;
    bit accept;
    cycle++;
    if (cycle > longint'(OFFSETS) * TRIAL_CYCLES) begin
      problem($sformatf("watchdog: %0d cycles", cycle));
      finish();
    end
    take_now  = (dut.mbist_take === 1'b1);
    grant_now = (dut.mbist_start === 1'b1);
    accept    = (rd_valid === 1'b1) && (rd_ready === 1'b1);

    if (close_expected && rd_ready !== 1'b0)
      problem("rd_ready is high in the cycle after the edge that took a last beat");
    if (take_before && rd_ready !== 1'b0)
      problem("rd_ready is high in the cycle after the edge that took an MBIST start");
    if (reopen_watch && cycle == take_edge + 2 && grant_edge != take_edge + 1 && rd_ready !== 1'b1)
      problem("rd_ready is still low in the second cycle after a refused MBIST start");
    if (accept && dut.mbist_busy !== 1'b0)
      problem("a beat is taken while MBIST is starting or running");
    if (grant_now && (accept || accept_before || frames_open > 0))
      problem($sformatf("MBIST start granted with a frame open (beat taken in this cycle %0d, the one before %0d, %0d frames open)",
                        accept, accept_before, frames_open));

    if (take_now) begin
      take_edge        = cycle;
      take_loader_idle = (dut.loader_idle === 1'b1);
      take_host_valid  = (host_valid === 1'b1);
      takes++;
    end
    if (grant_now) begin
      grant_edge = cycle;
      grants++;
    end
    if (send_frame >= 0 && rd_valid === 1'b1 && send_beat == 0 && offer_edge < 0)
      offer_edge = cycle;
    if (accept) begin
      if (send_beat == 0) begin
        first_edge = cycle;
        frames_open++;
        result_frame.push_back(send_frame);
      end
      send_beat++;
      if (rd_last === 1'b1) begin
        last_edge  = cycle;
        send_frame = -1;
      end
    end

    // Decode start is the hub's take of the last CONFIG beat
    if (dut.u_hub.frame_loaded === 1'b1) begin
      int distance;
      distance = int'(cycle - last_edge);
      decode_edge = cycle;
      decode_starts++;
      decode_min = (distance < decode_min) ? distance : decode_min;
      decode_max = (distance > decode_max) ? distance : decode_max;
      if (distance > DECODE_START_LIMIT)
        problem($sformatf("decode start %0d cycles after the last beat, more than %0d", distance, DECODE_START_LIMIT));
    end

    if (dut.u_hub.decode_end === 1'b1)
      decode_end_edge = cycle;

    if (host_valid === 1'b1 && host_ready === 1'b1) begin
      if (host_beat == 0)
        host_first_edge = cycle;
      check_host();
    end

    close_expected = accept && (rd_last === 1'b1);
    take_before    = take_now;
    accept_before  = accept;
  end

  function automatic string beat_text(input logic [83:0] word);
    return $sformatf("last %0d status %04h data %016h", word[80], word[79:64], word[63:0]);
  endfunction

  task automatic check_host();
    logic [83:0] actual;
    logic [83:0] expected;
    actual = {3'b000, host_last, host_status, host_data};
    if (result_frame.size() == 0) begin
      problem($sformatf("host_ beat with no frame owed: %s", beat_text(actual)));
      return;
    end
    expected = expect_mem[RESULT_BEATS * result_frame[0] + host_beat];
    if (actual !== expected)
      problem($sformatf("result %0d (frame %0d) beat %0d: expected %s, got %s", results_seen, result_frame[0],
                        host_beat, beat_text(expected), beat_text(actual)));
    host_beat++;
    if (host_last === 1'b1) begin
      if (host_beat != RESULT_BEATS)
        problem($sformatf("result %0d ended after %0d beats", results_seen, host_beat));
      void'(result_frame.pop_front());
      host_beat = 0;
      results_seen++;
      frames_open--;
    end
  endtask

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

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // Each trial writes an MBIST start and offers a frame a given number of
  // core cycles after the write's address phase, so the frame's first beat
  // falls before, in and after the cycle in which the core domain takes the
  // start. Every outcome must be exact: a granted start runs MBIST with no
  // fail bit and the frame waits for it, a refused one leaves the frame to
  // decode, and every result matches the reference model's.
  int refused_same  = 0;
  int refused_early = 0;
  int granted_held  = 0;
  int granted       = 0;
  int refused       = 0;

  task automatic wait_quiet(input string what);
    longint start;
    start = cycle;
    while (send_frame >= 0 || frames_open > 0 || dut.mbist_busy !== 1'b0) begin
      @(negedge core_clk);
      if (cycle - start > TRIAL_CYCLES) begin
        problem($sformatf("%s: no quiet cycle within %0d cycles (%0d frames open)", what, TRIAL_CYCLES, frames_open));
        finish();
      end
    end
    repeat (8) @(negedge core_clk);
  endtask

  task automatic trial(input int offset);
    logic [31:0] data;
    logic        error;
    logic        status_error;
    int          frame;
    int          takes_before;
    int          grants_before;
    string       what;
    frame = offset % frame_total;
    what  = $sformatf("offset %0d", offset);
    wait_quiet(what);
    takes_before  = takes;
    grants_before = grants;
    offer_edge    = -1;
    first_edge    = -1;

    @(negedge hclk);
    fork
      access(1'b1, REG_MBIST_CTRL, 32'h1, data, error);
      begin
        @(negedge hclk);
        repeat (offset) @(negedge core_clk);
        send_beat  = 0;
        send_frame = frame;
      end
    join
    wait_quiet(what);

    if (takes != takes_before + 1)
      problem($sformatf("%s: %0d starts taken by the core domain, not one", what, takes - takes_before));
    access(1'b0, REG_MBIST_STATUS, '0, data, status_error);
    if (status_error)
      problem($sformatf("%s: MBIST_STATUS read got ERROR", what));

    if (!error) begin
      granted++;
      if (grants != grants_before + 1)
        problem($sformatf("%s: OKAY response with %0d grants", what, grants - grants_before));
      if (data[2:0] !== 3'b001)
        problem($sformatf("%s: MBIST_STATUS %08h after a granted start, expected done without fail", what, data));
      if (first_edge <= grant_edge)
        problem($sformatf("%s: first beat at edge %0d, not after the grant at %0d", what, first_edge, grant_edge));
      if (offer_edge == take_edge + 1)
        granted_held++;
    end else begin
      refused++;
      if (grants != grants_before)
        problem($sformatf("%s: ERROR response with %0d grants", what, grants - grants_before));
      if (first_edge == take_edge)
        refused_same++;
      else if (first_edge < take_edge)
        refused_early++;
      else
        problem($sformatf("%s: start refused with the first beat at edge %0d, after the take at %0d",
                          what, first_edge, take_edge));
    end
    $display("MBIST_RACE %s: %s, first beat %0d cycles after the take", what, error ? "ERROR" : "OKAY",
             first_edge - take_edge);
  endtask

  // Each of these starts is written while one frame's result is owed: after
  // its last beat, in its decode, and in its unload with host_ready low and
  // then high. In the unload the loader is idle again, so only the owed
  // result can refuse the start, and rd_ready must reopen after one cycle.
  int owed_trials      = OWED_UNLOAD + 1;
  int owed_refused     = 0;
  int owed_loader_idle = 0;

  function automatic string owed_name(input owed_point_t point);
    case (point)
      OWED_LAST_BEAT:   return "owed after the last beat";
      OWED_DECODE:      return "owed in the decode";
      OWED_UNLOAD_HELD: return "owed in the unload with host_ready low";
      default:          return "owed in the unload";
    endcase
  endfunction

  task automatic owed_trial(input owed_point_t point, input int frame);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] data;
    logic        error;
    logic        status_error;
    int          takes_before;
    int          grants_before;
    string       what;
    what = owed_name(point);
    wait_quiet(what);
    access(1'b0, REG_MBIST_STATUS, '0, status_before, status_error);
    takes_before    = takes;
    grants_before   = grants;
    last_edge       = -1;
    decode_edge     = -1;
    decode_end_edge = -1;
    host_first_edge = -1;

    if (point == OWED_UNLOAD_HELD)
      host_ready = 1'b0;
    @(negedge core_clk);
    send_beat  = 0;
    send_frame = frame;

    case (point)
      OWED_LAST_BEAT:   wait (last_edge >= 0);
      OWED_DECODE:      begin
        wait (decode_edge >= 0);
        repeat (DECODE_WAIT) @(negedge core_clk);
      end
      OWED_UNLOAD_HELD: begin
        wait (host_valid === 1'b1);
        repeat (UNLOAD_WAIT) @(negedge core_clk);
      end
      OWED_UNLOAD:      begin
        wait (host_first_edge >= 0);
        repeat (UNLOAD_WAIT) @(negedge core_clk);
      end
    endcase

    reopen_watch = (point == OWED_UNLOAD_HELD) || (point == OWED_UNLOAD);
    access(1'b1, REG_MBIST_CTRL, 32'h1, data, error);
    repeat (4) @(negedge core_clk);
    reopen_watch = 1'b0;
    host_ready   = 1'b1;
    wait_quiet(what);

    if (takes != takes_before + 1)
      problem($sformatf("%s: %0d starts taken by the core domain, not one", what, takes - takes_before));
    if (!error)
      problem($sformatf("%s: OKAY response to a start with a result owed", what));
    if (grants != grants_before)
      problem($sformatf("%s: %0d grants with a result owed", what, grants - grants_before));
    if ((point == OWED_UNLOAD_HELD || point == OWED_UNLOAD) && !(take_loader_idle && take_host_valid))
      problem($sformatf("%s: the take found the loader busy or no result offered, so it tests nothing beyond the loader",
                        what));
    if (point == OWED_DECODE && !(take_edge > decode_edge && decode_end_edge > take_edge))
      problem($sformatf("%s: the take at edge %0d lies outside the decode from edge %0d to %0d", what, take_edge,
                        decode_edge, decode_end_edge));
    access(1'b0, REG_MBIST_STATUS, '0, status_after, status_error);
    if (status_error)
      problem($sformatf("%s: MBIST_STATUS read got ERROR", what));
    if (status_after !== status_before)
      problem($sformatf("%s: MBIST_STATUS %08h after the refused start, %08h before it", what, status_after,
                        status_before));

    if (error && grants == grants_before)
      owed_refused++;
    if (take_loader_idle)
      owed_loader_idle++;
    $display("MBIST_RACE %s: %s, loader %s and %0s at the take, decode from edge %0d to %0d, take at %0d", what,
             error ? "ERROR" : "OKAY", take_loader_idle ? "idle" : "busy",
             take_host_valid ? "a result offered" : "no result offered", decode_edge, decode_end_edge, take_edge);
  endtask

  task automatic finish();
    if (granted_held == 0)
      problem("no frame was offered in the cycle that the taken start held rd_ready low");
    if (refused_same == 0)
      problem("no first beat was taken in the cycle that took the start");
    if (refused_early == 0)
      problem("no first beat was taken before the cycle that took the start");
    if (decode_starts == 0)
      problem("no decode start seen");
    if (problems == 0)
      $display("MBIST_RACE PASS %0d starts: %0d granted (%0d with the frame held), %0d refused (%0d with the first beat in the take cycle, %0d before it), %0d of %0d with a result owed refused (%0d with the loader idle), decode start %0d to %0d cycles after the last beat",
               granted + refused, granted, granted_held, refused, refused_same, refused_early, owed_refused,
               owed_trials, owed_loader_idle, decode_min, decode_max);
    else
      $display("MBIST_RACE FAIL %0d problems in %0d starts (%0d granted, %0d refused) and %0d of %0d with a result owed refused",
               problems, granted + refused, granted, refused, owed_refused, owed_trials);
    $finish;
  endtask

  initial begin
    repeat (16) @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (16) @(posedge hclk);
    for (int offset = 0; offset < OFFSETS; offset++)
      trial(offset);
    for (int point = 0; point < owed_trials; point++)
      owed_trial(owed_point_t'(point), point % frame_total);
    finish();
  end

endmodule
