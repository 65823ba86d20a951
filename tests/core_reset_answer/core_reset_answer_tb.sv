// ============================================================================
// core_reset_answer_tb.sv : core accesses against a skewed core reset
// ============================================================================

`timescale 1ns/10fs

module core_reset_answer_tb;

  import bfd_pkg::*;

  localparam int HANG_LIMIT      = 200;
  localparam int WAIT_LIMIT      = 16;
  localparam int REPORT_LIMIT    = 4;
  localparam int RESET_CYCLES    = 20;
  localparam int RELEASE_EDGES   = 3;
  localparam int SETTLE_CYCLES   = 8;
  localparam int REFERENCE_RUNS  = 4;

  // core_clk edges fall on whole picoseconds and hclk edges on halves.
  // Swept arrivals fall a quarter picosecond off both, so no arrival meets
  // an edge in one time step, where the simulator's order would decide.
  localparam real SWEEP_FRACTION = 0.00025;
  localparam real HCLK_PHASE     = 0.1675;
  localparam real PIN_DELAY      = 0.005;
  localparam real EXACT_BEFORE   = 0.040;
  localparam real EXACT_AFTER    = 0.020;

  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_MBIST_CTRL  = 12'h010;
  localparam logic [11:0] REG_CORE_ENABLE = 12'h024;

  localparam logic [31:0] ENABLE_BEFORE = 32'h0000_005A;
  localparam logic [31:0] ENABLE_RESET  = 32'h0000_00FF;
  localparam logic [31:0] STATUS_RESET  = 32'h0000_0001;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real core_ns;
  real hclk_ns;
  real step_ns;
  real window_ns;
  int  orders;
  int  seed;

  logic core_clk        = 1'b0;
  logic hclk            = 1'b0;
  logic core_rst_n      = 1'b1;
  logic core_rst_sync_n = 1'b1;
  logic hresetn         = 1'b1;

  // core_clk rises at a half period and then every period, hclk at
  // HCLK_PHASE and then every period
  initial begin
    int core_ps;
    int hclk_ps;
    int step_ps;
    int window_ps;
    if (!$value$plusargs("core_ps=%d", core_ps) || !$value$plusargs("hclk_ps=%d", hclk_ps) ||
        !$value$plusargs("step_ps=%d", step_ps) || !$value$plusargs("window_ps=%d", window_ps) ||
        !$value$plusargs("orders=%d", orders) || !$value$plusargs("seed=%d", seed))
      $fatal(1, "+core_ps, +hclk_ps, +step_ps, +window_ps, +orders and +seed are needed");
    if (core_ps % 2 != 0 || hclk_ps % 2 != 0 || step_ps < 1 || window_ps < 0 || orders < 0)
      $fatal(1, "clock periods must be even picoseconds and the step positive");
    core_ns   = core_ps / 1000.0;
    hclk_ns   = hclk_ps / 1000.0;
    step_ns   = step_ps / 1000.0;
    window_ns = window_ps / 1000.0;
    fork
      forever begin
        #(core_ns / 2.0);
        core_clk = 1'b1;
        #(core_ns / 2.0);
        core_clk = 1'b0;
      end
      begin
        #(HCLK_PHASE);
        forever begin
          hclk = 1'b1;
          #(hclk_ns / 2.0);
          hclk = 1'b0;
          #(hclk_ns / 2.0);
        end
      end
    join
  end

  function automatic real next_core_edge(input real after);
    int count;
    count = int'($floor((after - core_ns / 2.0) / core_ns)) + 1;
    return core_ns / 2.0 + count * core_ns;
  endfunction

  // ==========================================================================
  // Status sources
  // ==========================================================================

  // The core's status registers, cleared by the same reset. The MBIST grant
  // is STATUS idle and the loader's idle, as in the top.
  localparam int SOURCE_BITS = 13;
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_COUNT = 4;
  localparam int SOURCE_LOADER = 12;
  localparam logic [SOURCE_BITS-1:0] SOURCE_RESET = 13'b1_00000000_000_1;

  logic [SOURCE_BITS-1:0] source_q = SOURCE_RESET;

  function automatic string source_name(input int index);
    if (index == SOURCE_IDLE)
      return "st_idle";
    if (index < SOURCE_COUNT)
      return (index == 1) ? "st_mbist_running" : (index == 2) ? "st_mbist_done" : "st_frame_error_seen";
    if (index < SOURCE_LOADER)
      return $sformatf("st_result_count[%0d]", index - SOURCE_COUNT);
    return "loader_idle";
  endfunction

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic                   ahb_hsel   = 1'b0;
  logic [11:0]            ahb_haddr  = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   cfg_valid;
  logic [SHADOW_BITS-1:0] cfg_shadow;
  logic                   mbist_take;
  logic                   mbist_start;
  logic [7:0]             core_enable;

  bfd_regs dut (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (1'b0),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hreadyout),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .core_rst_sync_n     (core_rst_sync_n),
    .cfg_req             (1'b0),
    .cfg_valid           (cfg_valid),
    .cfg_shadow          (cfg_shadow),
    .mbist_take          (mbist_take),
    .mbist_start         (mbist_start),
    .mbist_allowed       (source_q[SOURCE_IDLE] & source_q[SOURCE_LOADER]),
    .st_idle             (source_q[SOURCE_IDLE]),
    .st_mbist_running    (source_q[1]),
    .st_mbist_done       (source_q[2]),
    .st_frame_error_seen (source_q[3]),
    .st_result_count     (source_q[SOURCE_LOADER-1:SOURCE_COUNT]),
    .st_last_status      (16'd0),
    .st_last_weight      (12'd0),
    .st_mbist_fail       (72'd0),
    .st_mbist_cycles     (16'd0),
    .st_core_weight      ('0),
    .core_enable         (core_enable)
  );

  // Registers on the core reset, found in the RTL by the driver
  `include "core_reset_answer_flops.svh"

  logic [FLOP_WIDTH-1:0] held   [FLOP_REGISTERS];
  bit                    forced [FLOP_REGISTERS];

  // ==========================================================================
  // Arrivals of the core reset
  // ==========================================================================

  // Each design flop bit and each source bit gets its own arrival instant.
  // A bit arrives by forcing its register to the reset value there. A
  // register forced as a whole keeps its other bits until they arrive too.
  localparam int ARRIVALS = FLOP_BITS + SOURCE_BITS;

  real arrival [ARRIVALS];
  int  order_of [ARRIVALS];

  function automatic string arrival_name(input int index);
    if (index < FLOP_BITS)
      return (flop_width(flop_register(index)) == 1) ? flop_name(flop_register(index))
                                                    : $sformatf("%s[%0d]", flop_name(flop_register(index)),
                                                                flop_position(index));
    return $sformatf("source %s", source_name(index - FLOP_BITS));
  endfunction

  task automatic arrive(input int index);
    int register_index;
    int position;
    if (index >= FLOP_BITS) begin
      source_q[index - FLOP_BITS] = SOURCE_RESET[index - FLOP_BITS];
      return;
    end
    register_index = flop_register(index);
    position       = flop_position(index);
    if (!forced[register_index]) begin
      held[register_index]   = flop_value(register_index);
      forced[register_index] = 1'b1;
      held[register_index][position] = flop_reset(index);
      flop_set(register_index, held[register_index]);
      flop_force(register_index);
    end else begin
      held[register_index][position] = flop_reset(index);
      flop_set(register_index, held[register_index]);
    end
  endtask

  // Arrivals in time order, then both reset pins low, then every force let
  // go, so the real reset holds what the forces held.
  real first_arrival;
  real last_arrival;

  task automatic reset_arrives();
    for (int index = 0; index < ARRIVALS; index++)
      order_of[index] = index;
    for (int index = 1; index < ARRIVALS; index++)
      for (int other = index; other > 0 && arrival[order_of[other]] < arrival[order_of[other - 1]]; other--) begin
        int swap;
        swap                = order_of[other];
        order_of[other]     = order_of[other - 1];
        order_of[other - 1] = swap;
      end
    first_arrival = arrival[order_of[0]];
    last_arrival  = arrival[order_of[ARRIVALS - 1]];
    foreach (forced[register_index])
      forced[register_index] = 1'b0;
    for (int index = 0; index < ARRIVALS; index++) begin
      if (arrival[order_of[index]] > $realtime)
        #(arrival[order_of[index]] - $realtime);
      arrive(order_of[index]);
    end
    #(PIN_DELAY);
    core_rst_n      = 1'b0;
    core_rst_sync_n = 1'b0;
    #(PIN_DELAY);
    foreach (forced[register_index])
      if (forced[register_index])
        flop_release(register_index);
  endtask

  // Held for the interface's minimum length and more, then released as the
  // top releases it: the zone copy rises on the third core_clk edge.
  task automatic reset_ends();
    repeat (RESET_CYCLES)
      @(posedge core_clk);
    #(core_ns / 3.0);
    core_rst_n = 1'b1;
    repeat (RELEASE_EDGES)
      @(posedge core_clk);
    #(core_ns / 10.0);
    core_rst_sync_n = 1'b1;
  endtask

  // ==========================================================================
  // Random arrival orders
  // ==========================================================================

  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Order 0 clears every bit at one instant, as a zero-delay simulation does
  task automatic draw_arrivals(input real start, input int order);
    int picoseconds;
    picoseconds = int'(window_ns * 1000.0);
    for (int index = 0; index < ARRIVALS; index++)
      arrival[index] = start + ((order == 0 || picoseconds == 0) ? 0.0
                                                                 : (next_random() % (picoseconds + 1)) / 1000.0);
  endtask

  // ==========================================================================
  // Master
  // ==========================================================================

  typedef enum int {
    OUTCOME_OKAY,
    OUTCOME_ERROR,
    OUTCOME_SHAPE,
    OUTCOME_HANG
  } outcome_t;

  localparam string OUTCOME_TEXT [4] = '{"OKAY", "ERROR", "SHAPE", "HANG"};

  typedef struct {
    outcome_t    outcome;
    logic [31:0] data;
    real         address_edge;
    real         end_edge;
    int          waits;
    string       shape;
  } answer_t;

  // The address phase is driven after one hclk edge and taken at the next,
  // where ahb_hreadyout is high after every completed transfer.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output answer_t answer);
    logic first_error;
    answer.outcome = OUTCOME_HANG;
    answer.data    = 'x;
    answer.waits   = 0;
    answer.shape   = "";
    first_error    = 1'b0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do begin
      @(posedge hclk);
      if (++answer.waits > HANG_LIMIT) begin
        answer.shape = "address phase never taken";
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    answer.address_edge = $realtime;
    answer.waits        = 0;
    #(hclk_ns / 10.0);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    forever begin
      logic ready;
      logic response;
      @(posedge hclk);
      ready    = ahb_hreadyout;
      response = ahb_hresp;
      if (ready === 1'b1) begin
        answer.end_edge = $realtime;
        answer.data     = ahb_hrdata;
        if (response === 1'b0 && !first_error) begin
          answer.outcome = OUTCOME_OKAY;
        end else if (response === 1'b1 && first_error) begin
          answer.outcome = OUTCOME_ERROR;
        end else begin
          answer.outcome = OUTCOME_SHAPE;
          answer.shape   = (response === 1'b1) ? "ERROR with one cycle, hresp high only with hreadyout high"
                                               : "ERROR cut short, hreadyout high with hresp low after it";
        end
        return;
      end
      if (ready !== 1'b0 || response === 1'bx || response === 1'bz) begin
        answer.outcome  = OUTCOME_SHAPE;
        answer.end_edge = $realtime;
        answer.shape    = $sformatf("ahb_hreadyout %b with ahb_hresp %b", ready, response);
        return;
      end
      if (first_error) begin
        answer.outcome  = OUTCOME_SHAPE;
        answer.end_edge = $realtime;
        answer.shape    = (response === 1'b1) ? "ERROR whose first cycle lasted more than one cycle"
                                              : "hresp fell while hreadyout stayed low";
        return;
      end
      first_error = (response === 1'b1);
      if (++answer.waits >= HANG_LIMIT) begin
        answer.end_edge = $realtime;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  typedef enum int {
    KIND_STATUS,
    KIND_MBIST
  } kind_t;

  localparam string KIND_TEXT [2] = '{"status", "mbist"};

  int  runs          = 0;
  int  failed        = 0;
  int  reported      [2];
  int  okay_count    = 0;
  int  error_count   = 0;
  int  okay_inside   = 0;
  real longest_okay  = -1.0;
  int  longest_run   = -1;
  real longest_last  = -1.0;
  real reference     [2];

  function automatic logic [31:0] status_before(input kind_t kind);
    // 0x35 results, idle unless a frame is owed
    return (kind == KIND_STATUS) ? 32'h0000_3501 : 32'h0000_3500;
  endfunction

  task automatic sources_before(input kind_t kind);
    source_q = SOURCE_RESET;
    source_q[SOURCE_COUNT +: 8] = 8'h35;
    if (kind == KIND_MBIST) begin
      source_q[SOURCE_IDLE]   = 1'b0;
      source_q[SOURCE_LOADER] = 1'b0;
    end
  endtask

  task automatic access(input kind_t kind, output answer_t answer);
    if (kind == KIND_STATUS)
      transfer(1'b0, REG_STATUS, 32'h0, answer);
    else
      transfer(1'b1, REG_MBIST_CTRL, 32'h0000_0001, answer);
  endtask

  task automatic fabric_reset();
    @(posedge hclk);
    #(hclk_ns / 4.0);
    hresetn = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    hresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge hclk);
  endtask

  task automatic print_arrivals(input int run);
    for (int index = 0; index < ARRIVALS; index++)
      $display("CORE_RESET_ANSWER ARRIVAL %0d %s %0.3f", run, arrival_name(order_of[index]),
               arrival[order_of[index]]);
  endtask

  // The exact case: on the RTL before the repair the slave sees the
  // acknowledge at the third hclk edge after it rises. The acknowledge
  // arrives EXACT_BEFORE ahead of a core_clk edge E before the next hclk
  // edge, the request synchronizer and the rest EXACT_AFTER behind it, and
  // the result count's low half before E.
  task automatic exact_arrivals(input int which, output bit found);
    real                   seen;
    real                   edge_time;
    int                    edges;
    logic [FLOP_WIDTH-1:0] acknowledge;
    acknowledge = flop_value(FLOP_ACKNOWLEDGE);
    edges       = 0;
    found       = 1'b1;
    while (acknowledge[0] !== 1'b1) begin
      @(posedge core_clk);
      #(core_ns / 10.0);
      acknowledge = flop_value(FLOP_ACKNOWLEDGE);
      if (++edges > HANG_LIMIT) begin
        found = 1'b0;
        draw_arrivals($realtime, 0);
        return;
      end
    end
    repeat (3) @(posedge hclk);
    seen      = $realtime;
    edge_time = next_core_edge(seen + EXACT_BEFORE);
    repeat (which) edge_time = edge_time + core_ns;
    for (int index = 0; index < ARRIVALS; index++) begin
      arrival[index] = edge_time + EXACT_AFTER;
      if (index < FLOP_BITS && flop_register(index) == FLOP_ACKNOWLEDGE)
        arrival[index] = edge_time - EXACT_BEFORE;
      if (index >= FLOP_BITS + SOURCE_COUNT && index < FLOP_BITS + SOURCE_COUNT + 4)
        arrival[index] = edge_time - EXACT_BEFORE;
    end
  endtask

  task automatic run(input kind_t kind, input real offset, input int order, input int exact);
    answer_t     answer;
    answer_t     after_enable;
    answer_t     after_status;
    answer_t     prepare;
    string       problem;
    string       label;
    real         start;
    bit          acknowledged;

    runs++;
    problem      = "";
    acknowledged = 1'b1;

    // Prepare: CORE_ENABLE away from its reset value, sources before
    transfer(1'b1, REG_CORE_ENABLE, ENABLE_BEFORE, prepare);
    if (prepare.outcome != OUTCOME_OKAY)
      problem = {problem, $sformatf("; CORE_ENABLE write before the reset %s", OUTCOME_TEXT[prepare.outcome])};
    sources_before(kind);
    repeat (2) @(posedge hclk);
    #(hclk_ns / 10.0);

    // Access and reset side by side
    start = $realtime - hclk_ns / 10.0 + hclk_ns + offset;
    if (exact < 0)
      draw_arrivals(start, order);
    fork
      access(kind, answer);
      begin
        if (exact >= 0)
          exact_arrivals(exact, acknowledged);
        reset_arrives();
        reset_ends();
      end
    join

    // Judge
    if (!acknowledged)
      problem = {problem, $sformatf("; %s never rose, so the exact case did not run", flop_name(FLOP_ACKNOWLEDGE))};
    if (answer.outcome == OUTCOME_HANG) begin
      problem = {problem, $sformatf("; hang, no end after %0d hclk cycles%s", HANG_LIMIT,
                                    answer.shape != "" ? {", ", answer.shape} : "")};
      fabric_reset();
    end else if (answer.outcome == OUTCOME_SHAPE) begin
      problem = {problem, "; ", answer.shape};
    end else if (answer.waits > WAIT_LIMIT) begin
      problem = {problem, $sformatf("; %s after %0d wait states", OUTCOME_TEXT[answer.outcome], answer.waits)};
    end
    if (answer.outcome == OUTCOME_OKAY) begin
      okay_count++;
      if (kind == KIND_MBIST)
        problem = {problem, "; refused MBIST start completed OKAY"};
      else if (answer.data !== status_before(kind) && answer.data !== STATUS_RESET)
        problem = {problem, $sformatf("; OKAY with %08h, which STATUS never held", answer.data)};
      if (problem == "" && answer.end_edge > first_arrival) begin
        okay_inside++;
        if (answer.end_edge - first_arrival > longest_okay) begin
          longest_okay = answer.end_edge - first_arrival;
          longest_run  = runs;
        end
        if (answer.end_edge - last_arrival > longest_last)
          longest_last = answer.end_edge - last_arrival;
      end
    end else if (answer.outcome == OUTCOME_ERROR) begin
      error_count++;
    end

    // After the reset: the reset values, with no wait beyond the bound
    repeat (SETTLE_CYCLES) @(posedge hclk);
    #(hclk_ns / 10.0);
    transfer(1'b0, REG_CORE_ENABLE, 32'h0, after_enable);
    if (after_enable.outcome != OUTCOME_OKAY || after_enable.data !== ENABLE_RESET)
      problem = {problem, $sformatf("; CORE_ENABLE after the reset %s %08h", OUTCOME_TEXT[after_enable.outcome],
                                    after_enable.data)};
    transfer(1'b0, REG_STATUS, 32'h0, after_status);
    if (after_status.outcome != OUTCOME_OKAY || after_status.data !== STATUS_RESET)
      problem = {problem, $sformatf("; STATUS after the reset %s %08h", OUTCOME_TEXT[after_status.outcome],
                                    after_status.data)};
    if (after_enable.outcome == OUTCOME_HANG || after_status.outcome == OUTCOME_HANG)
      fabric_reset();

    label = (exact >= 0) ? $sformatf("exact%0d", exact) : "sweep";
    $display("CORE_RESET_ANSWER RUN %0d kind=%s case=%s offset=%0d order=%0d address=%0.3f fall=%0.3f end=%0.3f outcome=%s data=%08h waits=%0d result=%s%s",
             runs, KIND_TEXT[kind], label, int'($floor(offset * 1000.0 + 0.5)), order, answer.address_edge,
             first_arrival, answer.end_edge, OUTCOME_TEXT[answer.outcome], answer.data, answer.waits,
             problem == "" ? "pass" : "fail", problem == "" ? "" : {" ", problem.substr(2, problem.len() - 1)});
    if (problem != "") begin
      failed++;
      if (exact >= 0 || reported[kind] < REPORT_LIMIT)
        print_arrivals(runs);
      if (exact < 0)
        reported[kind]++;
    end
    source_q = SOURCE_RESET;
    repeat (2) @(posedge hclk);
    #(hclk_ns / 10.0);
  endtask

  // Undisturbed access, for the length of the sweep
  task automatic measure(input kind_t kind);
    answer_t answer;
    reference[kind] = 0.0;
    for (int index = 0; index < REFERENCE_RUNS; index++) begin
      sources_before(kind);
      repeat (2) @(posedge hclk);
      #(hclk_ns / 10.0 + index * core_ns / REFERENCE_RUNS);
      access(kind, answer);
      if (answer.outcome != ((kind == KIND_STATUS) ? OUTCOME_OKAY : OUTCOME_ERROR) ||
          (kind == KIND_STATUS && answer.data !== status_before(kind)))
        $display("CORE_RESET_ANSWER REFERENCE kind=%s outcome=%s data=%08h result=fail", KIND_TEXT[kind],
                 OUTCOME_TEXT[answer.outcome], answer.data);
      else if (answer.end_edge - answer.address_edge > reference[kind])
        reference[kind] = answer.end_edge - answer.address_edge;
    end
    source_q = SOURCE_RESET;
    $display("CORE_RESET_ANSWER REFERENCE kind=%s waits=%0d length=%0.3f result=pass", KIND_TEXT[kind],
             int'($floor(reference[kind] / hclk_ns + 0.01)) - 1, reference[kind]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int sweep_runs;
    #0.0001;
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
    core_rst_n      = 1'b0;
    core_rst_sync_n = 1'b0;
    hresetn         = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    hresetn = 1'b1;
    #(core_ns / 3.0);
    core_rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge core_clk);
    #(core_ns / 10.0);
    core_rst_sync_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    #(hclk_ns / 10.0);

    $display("CORE_RESET_ANSWER CLOCKS core_ps=%0d hclk_ps=%0d step_ps=%0d window_ps=%0d orders=%0d seed=%0d flops=%0d registers=%0d sources=%0d",
             int'(core_ns * 1000.0), int'(hclk_ns * 1000.0), int'(step_ns * 1000.0), int'(window_ns * 1000.0), orders, seed, FLOP_BITS, FLOP_REGISTERS, SOURCE_BITS);
    for (int kind = 0; kind < 2; kind++)
      measure(kind_t'(kind));

    // Exact cases at the first two core_clk edges after the slave sees the
    // acknowledge, then the sweep from before the address phase to one hclk
    // cycle after the longest undisturbed access
    for (int kind = 0; kind < 2; kind++)
      for (int which = 0; which < 2; which++)
        run(kind_t'(kind), 0.0, 0, which);
    sweep_runs = 0;
    for (int kind = 0; kind < 2; kind++)
      for (real offset = -$floor(800.0 * hclk_ns) / 1000.0 + SWEEP_FRACTION; offset < reference[kind] + hclk_ns;
           offset += step_ns)
        for (int order = 0; order <= orders; order++) begin
          run(kind_t'(kind), offset, order, -1);
          sweep_runs++;
        end

    $display("CORE_RESET_ANSWER DONE runs=%0d sweep=%0d failed=%0d okay=%0d error=%0d okay_after_fall=%0d longest_okay_ps=%0d longest_run=%0d longest_last_ps=%0d result=%s",
             runs, sweep_runs, failed, okay_count, error_count, okay_inside,
             longest_okay < 0.0 ? -1 : int'($floor(longest_okay * 1000.0 + 0.5)), longest_run,
             longest_last < 0.0 ? -1 : int'($floor(longest_last * 1000.0 + 0.5)),
             failed == 0 ? "pass" : "fail");
    $finish;
  end

endmodule
