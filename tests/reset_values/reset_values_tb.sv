// ============================================================================
// reset_values_tb.sv : registers after each reset against the tables
// ============================================================================

`timescale 1ns/1ps

module reset_values_tb;

  import reset_table_pkg::*;

  localparam int RESET_HCLKS   = 8;
  localparam int UNKNOWN_HCLKS = 3;
  localparam int SETTLE_HCLKS  = 16;
  localparam int ACCESS_LIMIT  = 200;
  localparam int IDLE_READS    = 200;
  localparam int RESULT_LIMIT  = 20000;
  localparam int MBIST_LIMIT   = 30000;
  localparam int FRAME_BEATS   = 288;
  localparam int REPORT_LIMIT  = 40;

  // Core registers are judged by the core reset after rounds 2 and 3, and
  // fabric registers by the fabric reset after rounds 1 and 3. Each pair of
  // patterns therefore moves every bit of them away from its reset value
  // once. The decode of each round enables one core, so the hub's enables
  // and its single-core flag move too. The slave's copy of the last
  // CORE_ENABLE write has no reset and must be kept through every reset.
  localparam logic [31:0] FABRIC_PATTERN [1:3] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hA5A5_A5A5};
  localparam logic [31:0] CORE_PATTERN   [1:3] = '{32'h5A5A_5A5A, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
  localparam int          DECODE_CORE    [1:3] = '{2, 2, 5};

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

  logic [INTERNALS-1:0][31:0] internal_value;
  logic [INTERNALS-1:0][15:0] internal_bits;

  reset_values_probe u_probe (
    .value (internal_value),
    .bits  (internal_bits)
  );

  // ==========================================================================
  // Problems and verdict
  // ==========================================================================

  int problems = 0;
  int reads    = 0;
  int rounds   = 0;

  task automatic problem(input string text);
    problems++;
    if (problems <= REPORT_LIMIT)
      $display("RESET error: %s", text);
  endtask

  task automatic finish();
    if (problems == 0)
      $display("RESET PASS %0d rounds, %0d register reads", rounds, reads);
    else
      $display("RESET FAIL %0d problems in %0d rounds", problems, rounds);
    $finish;
  endtask

  task automatic hang(input string text);
    problem({text, ", so the run stops"});
    finish();
  endtask

  function automatic int register_index(input string name);
    for (int index = 0; index < REGISTERS; index++)
      if (REGISTER_NAME[index] == name)
        return index;
    $fatal(1, "the register map has no %s", name);
    return -1;
  endfunction

  // ==========================================================================
  // Ports held during each reset
  // ==========================================================================

  // The interface holds ahb_hreadyout high through hresetn (AHB-Lite 7.1.2),
  // and rd_ready and host_valid low through core_rst_n. A register whose
  // reset was removed keeps its value here even where it settles before the
  // first read.
  always @(negedge hclk)
    if (hresetn === 1'b0 && ahb_hreadyout !== 1'b1)
      problem($sformatf("ahb_hreadyout %b while hresetn is low at %0.3f ns", ahb_hreadyout, $realtime));

  always @(negedge core_clk)
    if (core_rst_n === 1'b0 && (rd_ready !== 1'b0 || host_valid !== 1'b0))
      problem($sformatf("rd_ready %b and host_valid %b while core_rst_n is low at %0.3f ns", rd_ready, host_valid,
                        $realtime));

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Signals move and are read at the falling edge, half a cycle from the
  // edge that samples them.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                        output logic [31:0] data_out, output logic error);
    int waited;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waited     = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waited > ACCESS_LIMIT)
        hang($sformatf("the address phase at %03h waited %0d hclk cycles", address, ACCESS_LIMIT));
    end

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data_in;
    waited     = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++waited > ACCESS_LIMIT)
        hang($sformatf("the %s of %03h waited %0d hclk cycles", write ? "write" : "read", address, ACCESS_LIMIT));
    end
    data_out = ahb_hrdata;
    error    = (ahb_hresp !== 1'b0);
  endtask

  task automatic write_register(input int index, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    access(1'b1, REGISTER_ADDRESS[index], data, unused, error);
    if (error)
      problem($sformatf("the write of %08h to %s got ERROR", data, REGISTER_NAME[index]));
  endtask

  task automatic read_register(input int index, output logic [31:0] data);
    logic error;
    access(1'b0, REGISTER_ADDRESS[index], '0, data, error);
    reads++;
    if (error) begin
      problem($sformatf("the read of %s got ERROR", REGISTER_NAME[index]));
      data = 'x;
    end
  endtask

  // ==========================================================================
  // Frames and results
  // ==========================================================================

  int     results     = 0;
  longint core_cycles = 0;

  always @(negedge core_clk) begin
    core_cycles++;
    if (host_valid === 1'b1 && host_last === 1'b1)
      results++;
  end

  function automatic logic [127:0] frame_word(input int round, input int beat);
    logic [31:0]  state;
    logic [127:0] word;
    state = 32'h9E37_79B9 * (round + 1) + 32'h85EB_CA6B * (beat + 1);
    for (int part = 0; part < 4; part++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      word[32*part +: 32] = state;
    end
    return word;
  endfunction

  task automatic send_frame(input int round, input int beats);
    int waited;
    int target;
    target = results + 1;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk);
      rd_valid = 1'b1;
      rd_data  = frame_word(round, beat);
      rd_last  = (beat == beats - 1);
      waited   = 0;
      while (rd_ready !== 1'b1) begin
        @(negedge core_clk);
        if (++waited > RESULT_LIMIT)
          hang($sformatf("beat %0d of a frame waited %0d core_clk cycles", beat, RESULT_LIMIT));
      end
    end
    @(negedge core_clk);
    rd_valid = 1'b0;
    rd_data  = '0;
    rd_last  = 1'b0;

    waited = 0;
    while (results < target) begin
      @(negedge core_clk);
      if (++waited > RESULT_LIMIT)
        hang($sformatf("no result of a %0d-beat frame in %0d core_clk cycles", beats, RESULT_LIMIT));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < IDLE_READS; attempt++) begin
      read_register(register_index("STATUS"), status);
      if (status[0] === 1'b1)
        return;
    end
    hang($sformatf("STATUS not idle after %0d reads", IDLE_READS));
  endtask

  // ==========================================================================
  // State before a reset
  // ==========================================================================

  logic [31:0] prior          [REGISTERS];
  logic [31:0] written         [REGISTERS];
  logic [31:0] internal_prior [INTERNALS];
  bit          state_taken = 1'b0;

  function automatic bit reset_by(input bit core_domain, input bit fabric, input bit core);
    return core_domain ? core : fabric;
  endfunction

  // Every writable bit away from its reset value, a decode with one core,
  // MBIST with its faults and a framing error, so that each register of the
  // map holds a value other than its reset value.
  task automatic disturb(input int round);
    logic [31:0] status;
    logic [31:0] pattern;
    longint      start;

    for (int index = 0; index < REGISTERS; index++)
      if (REGISTER_WRITABLE[index] != 0 && !REGISTER_CORE[index])
        write_register(index, REGISTER_RESET[index]);
    write_register(register_index("CORE_ENABLE"), 32'(1) << DECODE_CORE[round]);
    send_frame(round, FRAME_BEATS);
    wait_idle();

    write_register(register_index("MBIST_CTRL"), 32'h1);
    status = '0;
    start  = core_cycles;
    while (status[0] !== 1'b1) begin
      read_register(register_index("MBIST_STATUS"), status);
      if (core_cycles - start > MBIST_LIMIT)
        hang($sformatf("MBIST not done in %0d core_clk cycles", MBIST_LIMIT));
    end

    send_frame(round, 1);
    wait_idle();

    for (int index = 0; index < REGISTERS; index++)
      if (REGISTER_WRITABLE[index] != 0) begin
        pattern        = REGISTER_CORE[index] ? CORE_PATTERN[round] : FABRIC_PATTERN[round];
        written[index] = REGISTER_RESET[index] ^ (REGISTER_WRITABLE[index] & pattern);
        write_register(index, written[index]);
      end
  endtask

  // The last accesses write the core's writable registers again, so the
  // slave's copy of a core write holds it through the reset. A register that
  // the next reset must restore has to hold another value here, or its reset
  // would go untested.
  task automatic take_state(input string round, input bit fabric, input bit core, input bit disturbed);
    for (int index = 0; index < REGISTERS; index++) begin
      read_register(index, prior[index]);
      if ($isunknown(prior[index]))
        problem($sformatf("%s reads %08h before %s", REGISTER_NAME[index], prior[index], round));
      else if (disturbed && !REGISTER_FIXED[index] && reset_by(REGISTER_CORE[index], fabric, core) &&
               prior[index] == REGISTER_RESET[index])
        problem($sformatf("%s holds its reset value %08h before %s, so that reset is not tested",
                          REGISTER_NAME[index], prior[index], round));
    end
    if (disturbed)
      for (int index = 0; index < REGISTERS; index++)
        if (REGISTER_WRITABLE[index] != 0 && REGISTER_CORE[index])
          write_register(index, written[index]);

    repeat (4) @(posedge hclk);
    for (int index = 0; index < INTERNALS; index++) begin
      internal_prior[index] = internal_value[index];
      if ($isunknown(internal_prior[index]))
        problem($sformatf("%s is %h before %s", INTERNAL_NAME[index], internal_prior[index], round));
      else if (disturbed && !INTERNAL_KEPT[index] && reset_by(INTERNAL_CORE[index], fabric, core) &&
               internal_prior[index] == INTERNAL_RESET[index])
        problem($sformatf("%s holds its reset value %0h before %s, so that reset is not tested",
                          INTERNAL_NAME[index], internal_prior[index], round));
    end
    state_taken = 1'b1;
  endtask

  // ==========================================================================
  // Resets and checks
  // ==========================================================================

  task automatic assert_resets(input bit fabric, input bit core);
    if (fabric)
      hresetn = 1'b0;
    if (core)
      core_rst_n = 1'b0;
  endtask

  // Held for exactly the minimum length of the interface
  task automatic release_resets();
    repeat (RESET_HCLKS) @(posedge hclk);
    #0.1;
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_HCLKS) @(posedge hclk);
  endtask

  task automatic apply_resets(input bit fabric, input bit core);
    @(posedge hclk);
    #0.1;
    assert_resets(fabric, core);
    release_resets();
  endtask

  // A register is expected at its table value where this reset covers its
  // domain, and otherwise at the value that it held before. A state register
  // without reset is expected at its value before every reset, and is not
  // judged after power-up. State registers are sampled first, before any
  // access can change them.
  task automatic check_round(input string round, input bit fabric, input bit core, input bit sweep);
    logic [31:0] data;
    logic [31:0] expected;
    logic        error;
    int          mapped;
    int          refused;

    for (int index = 0; index < INTERNALS; index++) begin
      logic reset_applies;
      reset_applies = reset_by(INTERNAL_CORE[index], fabric, core) && !INTERNAL_KEPT[index];
      expected = reset_applies ? INTERNAL_RESET[index] : internal_prior[index];
      if (internal_bits[index] != 16'(INTERNAL_BITS[index]))
        problem($sformatf("%s has %0d bits, the table gives %0d", INTERNAL_NAME[index], internal_bits[index],
                          INTERNAL_BITS[index]));
      if ((reset_applies || state_taken) && internal_value[index] !== expected)
        problem($sformatf("after %s %s is %0h, expected %0h (%s)", round, INTERNAL_NAME[index],
                          internal_value[index], expected, reset_applies ? "reset value" : "kept"));
    end

    for (int index = 0; index < REGISTERS; index++) begin
      read_register(index, data);
      expected = (reset_by(REGISTER_CORE[index], fabric, core) || REGISTER_FIXED[index]) ? REGISTER_RESET[index]
                                                                                         : prior[index];
      if (data !== expected)
        problem($sformatf("after %s %s at %03h reads %08h, expected %08h (%s)", round, REGISTER_NAME[index],
                          REGISTER_ADDRESS[index], data, expected,
                          reset_by(REGISTER_CORE[index], fabric, core) ? "reset value" : "kept"));
    end

    refused = 0;
    if (sweep) begin
      for (int address = 0; address < 4096; address += 4) begin
        mapped = 0;
        for (int index = 0; index < REGISTERS; index++)
          if (REGISTER_ADDRESS[index] == 12'(address))
            mapped = 1;
        if (!mapped) begin
          access(1'b0, 12'(address), '0, data, error);
          if (!error)
            problem($sformatf("%03h answers a read with OKAY, but the map does not list it", address));
          refused++;
        end
      end
    end

    rounds++;
    $display("RESET round %s: %0d registers, %0d state registers and %0d unmapped addresses", round, REGISTERS,
             INTERNALS, refused);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (UNKNOWN_HCLKS) @(posedge hclk);
    apply_resets(1'b1, 1'b1);
    check_round("both resets from power-up", 1'b1, 1'b1, 1'b1);

    disturb(1);
    take_state("hresetn alone", 1'b1, 1'b0, 1'b1);
    apply_resets(1'b1, 1'b0);
    check_round("hresetn alone", 1'b1, 1'b0, 1'b0);

    disturb(2);
    take_state("core_rst_n alone", 1'b0, 1'b1, 1'b1);
    apply_resets(1'b0, 1'b1);
    check_round("core_rst_n alone", 1'b0, 1'b1, 1'b0);

    disturb(3);
    take_state("both resets", 1'b1, 1'b1, 1'b1);
    apply_resets(1'b1, 1'b1);
    check_round("both resets", 1'b1, 1'b1, 1'b0);

    // hresetn while the slave waits on the core domain for a STATUS read.
    // The transfer is abandoned, and the slave must take the next one.
    take_state("hresetn in a core read", 1'b1, 1'b0, 1'b0);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = REGISTER_ADDRESS[register_index("STATUS")];
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b0)
      problem("a STATUS read did not wait for the core domain");
    #0.1;
    assert_resets(1'b1, 1'b0);
    release_resets();
    check_round("hresetn in a core read", 1'b1, 1'b0, 1'b0);

    finish();
  end

endmodule
