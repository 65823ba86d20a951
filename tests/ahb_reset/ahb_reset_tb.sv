// ============================================================================
// ahb_reset_tb.sv : AHB-Lite transfers at the first edge after hresetn
// ============================================================================

`timescale 1ns/1ps

module ahb_reset_tb;

  localparam int WAIT_LIMIT      = 16;
  localparam int HANG_LIMIT      = 200;
  localparam int RESET_CYCLES    = 8;
  localparam int CORE_LEAD       = 8;
  localparam int SETTLE          = 24;
  localparam int REPORT_LIMIT    = 3;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int VIEW_LIMIT      = 16;

  localparam real PHASES [5] = '{0.05, 0.3, 0.5, 0.7, 0.95};

  localparam logic [11:0] REG_DECODE      = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CORE_ENABLE = 12'h024;
  localparam logic [11:0] REG_CORE_SCHED0 = 12'h040;

  localparam logic [31:0] DECODE_WRITTEN   = 32'h0000_0015;
  localparam logic [31:0] DECODE_BEFORE    = 32'h0000_0037;
  localparam logic [31:0] SCHED0_RESET     = 32'h0001_0000;
  localparam logic [31:0] SCHED0_BEFORE    = 32'h0003_0011;
  localparam logic [31:0] STATUS_IDLE      = 32'h0000_0001;
  localparam logic [31:0] ENABLE_RESET     = 32'h0000_00FF;
  localparam logic [31:0] DEFAULT_READ     = 32'hD0D0_D0D0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  // Both resets start high for a moment, so that their power-up fall is an
  // edge in a two-state simulator as well.
  logic core_rst_n = 1'b1;
  logic hresetn    = 1'b1;
  real  period_ns;
  real  hclk_ns;

  string run_name = "power-up reset";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("hclk_period_ns=%f", hclk_ns))
      $fatal(1, "+period_ns and +hclk_period_ns are needed");
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever #(hclk_ns / 2.0) hclk = ~hclk;
      begin
        #(WATCHDOG_CYCLES * hclk_ns);
        $display("AHB_RESET FAIL watchdog after %0d hclk cycles in %s", WATCHDOG_CYCLES, run_name);
        $finish;
      end
    join
  end

  // ==========================================================================
  // Bus: master, a default slave and the multiplexer
  // ==========================================================================

  typedef enum logic [1:0] {
    SLAVE_NONE,
    SLAVE_DECODER,
    SLAVE_DEFAULT
  } slave_t;

  logic        master_decoder = 1'b0;
  logic [11:0] master_haddr   = '0;
  logic [1:0]  master_htrans  = 2'b00;
  logic        master_hwrite  = 1'b0;
  logic [31:0] master_hwdata  = '0;

  logic        bus_hready;
  logic        bus_hresp;
  logic [31:0] bus_hrdata;
  slave_t      data_slave;

  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // The multiplexer follows the slave of the data phase, so it is high
  // while no data phase is in progress, as in a system with two slaves.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_slave <= SLAVE_NONE;
    else if (bus_hready)
      data_slave <= !master_htrans[1] ? SLAVE_NONE : master_decoder ? SLAVE_DECODER : SLAVE_DEFAULT;
  end

  assign bus_hready = (data_slave == SLAVE_DECODER) ? ahb_hreadyout : 1'b1;
  assign bus_hresp  = (data_slave == SLAVE_DECODER) ? ahb_hresp : 1'b0;
  assign bus_hrdata = (data_slave == SLAVE_DECODER) ? ahb_hrdata : DEFAULT_READ;

  logic         rd_ready;
  logic         host_valid;
  logic [63:0]  host_data;
  logic         host_last;
  logic [15:0]  host_status;
  logic         fw_out_valid;
  logic [14:0]  fw_out_tag;
  logic [255:0] fw_out_data;
  logic [79:0]  scan_out;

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
    .ahb_hsel      (master_decoder),
    .ahb_haddr     (master_haddr),
    .ahb_htrans    (master_htrans),
    .ahb_hwrite    (master_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (master_hwdata),
    .ahb_hready    (bus_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Synchronized views of the resets that the skew runs hold late, and the
  // fabric reset's hold on the register block
  ahb_reset_skew skew ();
  ahb_reset_block block ();

  // ==========================================================================
  // Problems
  // ==========================================================================

  typedef enum int {
    HREADYOUT_IN_RESET,
    WRONG_RESPONSE,
    WRONG_DATA,
    LATE,
    HANG,
    HELD,
    SETUP,
    KINDS
  } problem_t;

  localparam string KIND_TEXT [KINDS] = '{
    "ahb_hreadyout low at an edge in reset",
    "wrong response",
    "wrong read data",
    "response after more than 16 wait states",
    "hang",
    "register bits of the fabric reset not released at the first edge",
    "harness"
  };

  int    problems    = 0;
  int    judged      = 0;
  int    longest     = 0;
  int    reset_edges = 0;
  int    kind_count [KINDS];
  int    runs_failed = 0;
  bit    run_failed  = 1'b0;
  bit    hung        = 1'b0;

  function automatic void problem(input problem_t kind, input string text);
    problems++;
    kind_count[kind]++;
    run_failed = 1'b1;
    if (kind_count[kind] <= REPORT_LIMIT)
      $display("AHB_RESET error at %0.3f ns, %s: %s", $realtime, run_name, text);
    else
      $display("AHB_RESET problem at %0.3f ns, %s: %s", $realtime, run_name, text);
  endfunction

  // AHB-Lite 7.1.2 asks for HREADYOUT high throughout a reset
  always @(posedge hclk)
    if (hresetn === 1'b0) begin
      reset_edges++;
      if (ahb_hreadyout !== 1'b1)
        problem(HREADYOUT_IN_RESET, $sformatf("ahb_hreadyout %b while hresetn is low", ahb_hreadyout));
    end

  // Every register bit that the fabric reset clears must be held at the last
  // edge before hresetn rises and free at the first edge after it.
  int   releases   = 0;
  logic last_level = 1'bx;
  int   last_held  = -1;

  always @(posedge hclk) begin
    logic level;
    int   held;
    level = hresetn;
    held  = block.held(level, block.stages());
    if (last_level === 1'b0 && level === 1'b1) begin
      releases++;
      if (last_held != block.total())
        problem(HELD, $sformatf("%0d of %0d register bits held at the last edge before hresetn rose", last_held,
                                block.total()));
      if (held != 0)
        problem(HELD, $sformatf("%0d register bits still held at the first edge after hresetn rose", held));
    end
    last_level = level;
    last_held  = held;
  end

  // ==========================================================================
  // Pipelined master
  // ==========================================================================

  typedef enum int {
    EXPECT_OKAY,
    EXPECT_ERROR,
    EXPECT_EITHER
  } outcome_t;

  typedef struct {
    bit          decoder;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    outcome_t    outcome;
    string       label;
  } transfer_t;

  function automatic transfer_t write_of(input logic [11:0] address, input logic [31:0] data, input string label,
                                         input outcome_t outcome = EXPECT_OKAY);
    return '{decoder: 1'b1, write: 1'b1, address: address, data: data, outcome: outcome, label: label};
  endfunction

  function automatic transfer_t read_of(input logic [11:0] address, input logic [31:0] data, input string label,
                                        input outcome_t outcome = EXPECT_OKAY);
    return '{decoder: 1'b1, write: 1'b0, address: address, data: data, outcome: outcome, label: label};
  endfunction

  function automatic transfer_t default_of();
    return '{decoder: 1'b0, write: 1'b0, address: 12'h000, data: DEFAULT_READ, outcome: EXPECT_OKAY,
             label: "default slave read"};
  endfunction

  task automatic drive_address(input transfer_t transfer);
    master_decoder = transfer.decoder;
    master_haddr   = transfer.address;
    master_htrans  = 2'b10;
    master_hwrite  = transfer.write;
  endtask

  task automatic drive_idle();
    master_decoder = 1'b0;
    master_htrans  = 2'b00;
    master_hwrite  = 1'b0;
  endtask

  task automatic judge(input transfer_t transfer, input int waits, input logic error, input logic [31:0] data,
                       input logic [7:0] enables);
    string what;
    judged++;
    if (waits > longest)
      longest = waits;
    what = $sformatf("%s (%s %03h)", transfer.label, transfer.write ? "write" : "read", transfer.address);
    if (waits > WAIT_LIMIT)
      problem(LATE, $sformatf("%s ended after %0d wait states", what, waits));
    if (error === 1'b1) begin
      if (transfer.outcome == EXPECT_OKAY)
        problem(WRONG_RESPONSE, $sformatf("%s got ERROR, OKAY expected", what));
      return;
    end
    if (error !== 1'b0) begin
      problem(WRONG_RESPONSE, $sformatf("%s ended with ahb_hresp %b", what, error));
      return;
    end
    if (transfer.outcome == EXPECT_ERROR)
      problem(WRONG_RESPONSE, $sformatf("%s got OKAY, ERROR expected", what));
    else if (!transfer.write && data !== transfer.data)
      problem(WRONG_DATA, $sformatf("%s returned %08h, %08h expected", what, data, transfer.data));
    else if (transfer.write && transfer.address == REG_CORE_ENABLE && enables !== transfer.data[7:0])
      problem(WRONG_DATA, $sformatf("%s ended OKAY with the enables at %02h, not yet %02h", what, enables,
                                    transfer.data[7:0]));
  endtask

  // The first address phase is driven at once, so the bus offers it at the
  // next edge. Each later one follows the data phase before it, as a master
  // pipelines transfers, and every edge with bus_hready high ends a data phase.
  task automatic run_transfers(input transfer_t transfers [$]);
    int next    = 1;
    int current = -1;
    int waits   = 0;
    drive_address(transfers[0]);
    forever begin
      logic        ready;
      logic        error;
      logic [31:0] data;
      logic [7:0]  enables;
      @(posedge hclk);
      ready   = bus_hready;
      error   = bus_hresp;
      data    = bus_hrdata;
      enables = dut.u_regs.core_enable;
      if (current >= 0) begin
        if (ready === 1'b1) begin
          judge(transfers[current], waits, error, data, enables);
        end else if (++waits >= HANG_LIMIT) begin
          problem(HANG, $sformatf("%s waited %0d hclk cycles with ahb_hreadyout %b", transfers[current].label,
                                  waits, ahb_hreadyout));
          drive_idle();
          hung = 1'b1;
          return;
        end
      end
      if (ready === 1'b1) begin
        current = (master_htrans[1] === 1'b1) ? next - 1 : -1;
        waits   = 0;
        #(hclk_ns / 10.0);
        if (current >= 0)
          master_hwdata = transfers[current].data;
        if (next < transfers.size()) begin
          drive_address(transfers[next]);
          next++;
        end else begin
          drive_idle();
        end
      end
      if (current < 0 && next >= transfers.size() && master_htrans[1] !== 1'b1)
        return;
    end
  endtask

  task automatic single(input transfer_t transfer);
    transfer_t list [$];
    @(posedge hclk);
    #(hclk_ns / 10.0);
    list.push_back(transfer);
    run_transfers(list);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Resets around each run: the fabric reset alone, both resets released
  // together, or the core reset released CORE_LEAD cycles before it
  typedef enum int {
    FABRIC_ALONE,
    BOTH_TOGETHER,
    CORE_FIRST
  } resets_t;

  localparam string RESETS_TEXT [3] = '{"hresetn alone", "both resets together", "core_rst_n released first"};

  typedef enum int {
    SEQUENCE_DECODE_WRITE,
    SEQUENCE_SCHED_READ,
    SEQUENCE_STATUS_READ,
    SEQUENCE_ENABLE_WRITE,
    SEQUENCE_AFTER_DEFAULT,
    SEQUENCES
  } sequence_t;

  localparam string SEQUENCE_TEXT [SEQUENCES] = '{
    "DECODE write", "CORE_SCHED(0) read", "STATUS read", "CORE_ENABLE write", "DECODE write after a default slave read"
  };

  localparam int EVENT_FABRIC_RELEASE   = 0;
  localparam int EVENT_FABRIC_ASSERTION = 1;
  localparam int EVENT_CORE_RELEASE     = 2;

  int runs       = 0;
  bit skew_runs  = 1'b0;
  int skew_view  = -1;
  int skew_late  = 0;
  int views_held = 0;
  int enable_value;

  // A view is held at its old value from the reset's change until its
  // synchronizer's first stage has the new value, and then for `late` more
  // edges of its clock than the second stage would take. It is then forced
  // to the new value for one edge, so that it changes on an edge whether the
  // simulator keeps a released value or not, and let go.
  task automatic hold_view(input int index, input int late);
    logic old_level;
    int   edges;
    old_level = skew.level(index);
    skew.hold(index, old_level);
    edges = 0;
    while (skew.stage(index) === old_level) begin
      skew.wait_edge(index);
      #(hclk_ns / 20.0);
      if (++edges > VIEW_LIMIT) begin
        problem(SETUP, $sformatf("the first stage behind %s kept %b", skew.name(index), old_level));
        skew.free(index);
        return;
      end
    end
    repeat (1 + late)
      skew.wait_edge(index);
    #(hclk_ns / 20.0);
    skew.hold(index, ~old_level);
    skew.wait_edge(index);
    #(hclk_ns / 20.0);
    skew.free(index);
    if (skew.level(index) !== ~old_level)
      problem(SETUP, $sformatf("%s is %b when let go, %b expected", skew.name(index), skew.level(index), ~old_level));
    skew.wait_edge(index);
    #(hclk_ns / 20.0);
    if (skew.level(index) !== ~old_level)
      problem(SETUP, $sformatf("%s is %b an edge after it was let go", skew.name(index), skew.level(index)));
    views_held++;
  endtask

  task automatic view_event(input int reset_event);
    if (skew_view >= 0 && skew.event_of(skew_view) == reset_event)
      fork
        hold_view(skew_view, skew_late);
      join_none
  endtask

  task automatic reset_pulse(input resets_t resets, input real phase);
    @(posedge hclk);
    #(phase * hclk_ns);
    hresetn = 1'b0;
    view_event(EVENT_FABRIC_ASSERTION);
    if (resets != FABRIC_ALONE)
      core_rst_n = 1'b0;
    #(RESET_CYCLES * hclk_ns);
    if (resets != FABRIC_ALONE) begin
      core_rst_n = 1'b1;
      view_event(EVENT_CORE_RELEASE);
    end
    if (resets == CORE_FIRST)
      #(CORE_LEAD * hclk_ns);
    hresetn = 1'b1;
    view_event(EVENT_FABRIC_RELEASE);
  endtask

  // Fabric registers get values unlike their reset values first, so a read
  // of the reset value shows that the reset and the read both took effect.
  task automatic prepare();
    single(write_of(REG_DECODE, DECODE_BEFORE, "DECODE set before the reset"));
    single(write_of(REG_CORE_SCHED0, SCHED0_BEFORE, "CORE_SCHED(0) set before the reset"));
    repeat (4) @(posedge hclk);
  endtask

  task automatic run(input resets_t resets, input sequence_t sequence_kind, input real phase);
    transfer_t first [$];
    transfer_t later [$];
    outcome_t    core_outcome;
    logic [31:0] enable_after;

    runs++;
    run_failed = 1'b0;
    run_name = $sformatf("%s, %s, release at %0.2f of hclk%s", SEQUENCE_TEXT[sequence_kind], RESETS_TEXT[resets],
                         phase, skew_view >= 0 ? $sformatf(", %s %0d %s edges late", skew.name(skew_view), skew_late,
                                                           skew.clock(skew_view)) : "");
    enable_value = (enable_value + 8'h35) & 8'hff;
    if (enable_value == 0 || enable_value == 8'hff)
      enable_value = 8'h5a;

    // A core access at the first edge after core_rst_n rises gets ERROR.
    core_outcome = (resets == BOTH_TOGETHER) ? EXPECT_ERROR : EXPECT_OKAY;
    enable_after = (resets == BOTH_TOGETHER) ? ENABLE_RESET : enable_value;

    case (sequence_kind)
      SEQUENCE_DECODE_WRITE: begin
        first.push_back(write_of(REG_DECODE, DECODE_WRITTEN, "DECODE write at edge 1"));
        first.push_back(read_of(REG_DECODE, DECODE_WRITTEN, "DECODE read after it"));
        later.push_back(read_of(REG_DECODE, DECODE_WRITTEN, "DECODE read later"));
      end
      SEQUENCE_SCHED_READ: begin
        first.push_back(read_of(REG_CORE_SCHED0, SCHED0_RESET, "CORE_SCHED(0) read at edge 1"));
        first.push_back(read_of(REG_CORE_SCHED0, SCHED0_RESET, "CORE_SCHED(0) read after it"));
      end
      SEQUENCE_STATUS_READ: begin
        first.push_back(read_of(REG_STATUS, STATUS_IDLE, "STATUS read at edge 1", core_outcome));
        first.push_back(read_of(REG_STATUS, STATUS_IDLE, "STATUS read after it",
                                resets == BOTH_TOGETHER ? EXPECT_EITHER : EXPECT_OKAY));
        later.push_back(read_of(REG_STATUS, STATUS_IDLE, "STATUS read later"));
      end
      SEQUENCE_ENABLE_WRITE: begin
        first.push_back(write_of(REG_CORE_ENABLE, enable_value, "CORE_ENABLE write at edge 1", core_outcome));
        first.push_back(read_of(REG_CORE_ENABLE, enable_after, "CORE_ENABLE read after it",
                                resets == BOTH_TOGETHER ? EXPECT_EITHER : EXPECT_OKAY));
        later.push_back(read_of(REG_CORE_ENABLE, enable_after, "CORE_ENABLE read later"));
      end
      default: begin
        first.push_back(default_of());
        first.push_back(write_of(REG_DECODE, DECODE_WRITTEN, "DECODE write at edge 2"));
        first.push_back(read_of(REG_DECODE, DECODE_WRITTEN, "DECODE read after it"));
        later.push_back(read_of(REG_DECODE, DECODE_WRITTEN, "DECODE read later"));
      end
    endcase

    prepare();
    reset_pulse(resets, phase);
    run_transfers(first);
    repeat (SETTLE) @(posedge hclk);
    #(hclk_ns / 10.0);
    if (later.size() > 0 && !hung)
      run_transfers(later);
    repeat (4) @(posedge hclk);
    if (run_failed)
      runs_failed++;

    // A hung slave waits for the next fabric reset, and so does the bus.
    if (hung) begin
      skew_view = -1;
      reset_pulse(FABRIC_ALONE, 0.5);
      repeat (SETTLE) @(posedge hclk);
      hung = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    enable_value = 8'h11;
    skew_runs = $test$plusargs("skew");
    #0.001;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    if (skew_runs && skew.runs() < 1)
      $fatal(1, "the skew runs need at least one listed view");

    repeat (RESET_CYCLES * 2) @(posedge hclk);
    #(hclk_ns / 3.0);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (RESET_CYCLES * 2) @(posedge hclk);

    if (skew_runs) begin
      for (int skew_run = 0; skew_run < skew.runs(); skew_run++)
        for (int sequence_kind = 0; sequence_kind < SEQUENCES; sequence_kind++)
          foreach (PHASES[index]) begin
            skew_view = skew.run_view(skew_run);
            skew_late = skew.run_late(skew_run);
            run(resets_t'(skew.run_resets(skew_run)), sequence_t'(sequence_kind), PHASES[index]);
          end
      skew_view = -1;
    end else begin
      for (int resets = 0; resets < 3; resets++)
        for (int sequence_kind = 0; sequence_kind < SEQUENCES; sequence_kind++)
          foreach (PHASES[index])
            run(resets_t'(resets), sequence_t'(sequence_kind), PHASES[index]);
    end

    if (skew_runs && views_held != runs)
      problem(SETUP, $sformatf("%0d views held late in %0d runs", views_held, runs));
    if (problems == 0) begin
      $display("AHB_RESET PASS %0d runs%s, %0d transfers judged with at most %0d wait states, ahb_hreadyout high at %0d edges in reset, %s",
               runs, skew_runs ? $sformatf(" with %0d views held late", views_held) : "", judged, longest, reset_edges,
               $sformatf("%0d bits released at the first edge after each of %0d releases", block.total(), releases));
    end else begin
      string summary;
      summary = "";
      for (int kind = 0; kind < KINDS; kind++)
        if (kind_count[kind] > 0)
          summary = {summary, $sformatf(", %0d %s", kind_count[kind], KIND_TEXT[kind])};
      $display("AHB_RESET FAIL %0d of %0d runs%s", runs_failed, runs, summary);
    end
    $finish;
  end

endmodule
