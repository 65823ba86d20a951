--- a/tb/bfd_tb.sv
+++ b/tb/bfd_tb.sv
@@ -41,6 +41,14 @@
   always @(posedge core_clk)
     core_cycle <= core_cycle + 1;
 
+  longint hclk_cycle;
+
+  initial
+    hclk_cycle = 0;
+
+  always @(posedge hclk)
+    hclk_cycle <= hclk_cycle + 1;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -337,6 +345,10 @@
   int     beats_accepted;
   longint first_beat_cycle;
 
+  // hclk edges before, and time of, the last beat of every frame sent
+  longint last_beat_hclk [$];
+  real    last_beat_time [$];
+
   initial begin
     send_frame      = -1;
     send_beat       = 0;
@@ -361,8 +373,11 @@
         first_beat_cycle = core_cycle;
       beats_accepted++;
       send_beat++;
-      if (send_beat == frame_length[send_frame])
+      if (send_beat == frame_length[send_frame]) begin
+        last_beat_hclk.push_back(hclk_cycle);
+        last_beat_time.push_back($realtime);
         send_frame = -1;
+      end
     end
 
     if (send_frame < 0 && send_queue.size() > 0) begin
@@ -443,6 +458,10 @@
   // first beat, and one word may be expected with bits inverted.
   localparam int SETS_HARD = 4;
 
+  // Beats are compared with set B without failing; the result keeps bit 1
+  // only where every beat matched.
+  localparam int SETS_OBSERVE = 8;
+
   logic [15:0] hard_status;
   logic [15:0] hard_mask;
   int          hard_column;
@@ -485,6 +504,11 @@
         fail($sformatf("result %0d (hard words of frame %0d of case %s) beat %0d: expected %s, got %s",
                        results_seen, frame, case_name, host_beat, beat_text(expected), beat_text(actual)));
       matched = SETS_HARD;
+    end else if (host_match & SETS_OBSERVE) begin
+      matched = SETS_OBSERVE;
+      if (host_match[1] && host_beat < result_length[1][frame]
+          && host_word(1, result_first[1][frame] + host_beat) == actual)
+        matched |= 2;
     end else begin
       matched = 0;
       for (int set = 0; set < 2; set++)
@@ -650,6 +674,7 @@
 
   event   ahb_address_event;
   real    ahb_address_time;
+  longint ahb_address_hclk;
   real    ahb_done_time;
   int     ahb_wait_cycles;
 
@@ -706,6 +731,7 @@
           bus_finish(RESP_ABORT);
         end else if (ahb_hready) begin
           ahb_address_time  = $realtime;
+          ahb_address_hclk  = hclk_cycle + 1;
           -> ahb_address_event;
           ahb_idle();
           ahb_hwdata      <= ahb_request_wdata;
@@ -829,6 +855,12 @@
     end
   endtask
 
+  // The weights of a core with a planted fault are not modelled.
+  int weight_unknown_core;
+
+  initial
+    weight_unknown_core = -1;
+
   // CORE_WEIGHT of every core, RESULT and STATUS after the result of a frame
   task automatic check_decode_registers(input int frame, input int set, input string what);
     logic [15:0] status;
@@ -838,8 +870,9 @@
     first  = weight_first[set][frame];
     if (first >= 0) begin
       for (int core = 0; core < NUM_CORES; core++)
-        expect_read(reg_core_weight(core), weight_word(set, first + core), WEIGHT_MASK,
-                    $sformatf("%s: CORE_WEIGHT(%0d) after frame %0d", what, core, frame));
+        if (core != weight_unknown_core)
+          expect_read(reg_core_weight(core), weight_word(set, first + core), WEIGHT_MASK,
+                      $sformatf("%s: CORE_WEIGHT(%0d) after frame %0d", what, core, frame));
       winner_word = weight_word(set, first + int'(status[13:11]));
       expect_read(REG_RESULT, {4'h0, winner_word[11:0], status}, RESULT_MASK,
                   $sformatf("%s: RESULT after frame %0d", what, frame));
@@ -1993,12 +2026,518 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Core enable
+  // --------------------------------------------------------------------------
+
+  // CORE_ENABLE value of each frame under set A and set B
+  logic [31:0] mask_mem_a [FRAMES_MAX];
+  logic [31:0] mask_mem_b [FRAMES_MAX];
+
+  task automatic load_masks(input bit with_second);
+    for (int index = 0; index < FRAMES_MAX; index++) begin
+      mask_mem_a[index] = '1;
+      mask_mem_b[index] = '1;
+    end
+    $readmemh({"tests/cases/", case_name, "/masks.hex"}, mask_mem_a);
+    if (with_second)
+      $readmemh({"tests/cases/", case_name, "/masks_b.hex"}, mask_mem_b);
+    for (int frame = 0; frame < frame_total; frame++)
+      if (mask_mem_a[frame] > ENABLE_RESET || (with_second && mask_mem_b[frame] > ENABLE_RESET))
+        fatal($sformatf("case %s has no CORE_ENABLE value for frame %0d", case_name, frame));
+  endtask
+
+  // A run that follows a released one in the same simulation starts from
+  // both resets, so that it sees the reset values.
+  task automatic enable_run_start();
+    if (core_rst_n && hresetn) begin
+      pulse_reset(1'b1, 1'b1);
+      wait_hclk(8);
+    end else begin
+      power_on_reset();
+    end
+    for (int core = 0; core < NUM_CORES; core++)
+      carried_weight[core] = '0;
+    host_ready_mode     = READY_ALWAYS;
+    rd_gaps             = 1'b0;
+    weight_unknown_core = -1;
+  endtask
+
+  task automatic write_enable(input logic [31:0] value, input string what);
+    expect_write(REG_CORE_ENABLE, value, RESP_OKAY, what);
+    expect_read(REG_CORE_ENABLE, value & ENABLE_RESET, '1, what);
+  endtask
+
+  task automatic decode_set(input int frame, input int set, input string what);
+    queue_frame(frame, 1 << set);
+    wait_results(results_seen + 1, RESULT_TIMEOUT, $sformatf("%s, frame %0d", what, frame));
+    check_decode_registers(frame, set, what);
+  endtask
+
+  // Winner field of the last result, which must name an enabled core
+  task automatic check_winner_enabled(input logic [7:0] enable, input string what);
+    logic [31:0] data;
+    ahb_resp_t   resp;
+    reg_read(REG_RESULT, data, resp);
+    if (resp != RESP_OKAY || (enable != 8'h00 && !enable[data[13:11]]))
+      fail($sformatf("%s: RESULT %08h (%s) names core %0d, CORE_ENABLE %02h", what, data, resp.name(),
+                     data[13:11], enable));
+  endtask
+
+  // Each frame under its own value, with CORE_WEIGHT read at every boundary.
+  // The zero case also writes the bits above 7, which must be ignored.
+  task automatic run_enable_sequence(input string name);
+    int          previous;
+    logic [31:0] value;
+    string       what;
+    load_case({"enable/", name}, 1'b0);
+    load_masks(1'b0);
+    load_boundaries();
+    enable_run_start();
+    write_config(0);
+    expect_read(REG_CORE_ENABLE, ENABLE_RESET, '1, {"enable_", name, ": CORE_ENABLE after reset"});
+    previous = -1;
+    for (int frame = 0; frame < frame_total; frame++) begin
+      what  = $sformatf("enable_%s: frame %0d under CORE_ENABLE %02h", name, frame, mask_mem_a[frame]);
+      value = (name == "zero") ? {24'hA5C396, mask_mem_a[frame][7:0]} : mask_mem_a[frame];
+      write_enable(value, what);
+      decode_watching_boundaries(frame, previous, what);
+      check_winner_enabled(mask_mem_a[frame][7:0], what);
+      previous = frame;
+      for (int core = 0; core < NUM_CORES; core++)
+        carried_weight[core] = weight_word(0, weight_first[0][frame] + core);
+    end
+
+    // Word transfers only; a refused write leaves the value
+    if (name == "zero") begin
+      logic [31:0] data;
+      ahb_resp_t   resp;
+      ahb_access(1'b1, REG_CORE_ENABLE, 32'h0000_0011, data, resp, HSIZE_BYTE);
+      if (resp != RESP_ERROR)
+        fail($sformatf("enable_zero: byte write of CORE_ENABLE got %s", resp.name()));
+      ahb_access(1'b0, REG_CORE_ENABLE + 12'h2, '0, data, resp);
+      if (resp != RESP_ERROR)
+        fail($sformatf("enable_zero: misaligned read of CORE_ENABLE got %s", resp.name()));
+      expect_read(REG_CORE_ENABLE, mask_mem_a[frame_total - 1], '1, "enable_zero: CORE_ENABLE after refused accesses");
+    end
+  endtask
+
+  // Frames run back to back, and each is written its set B value near its
+  // last beat, from well before it to mid-decode. A write that completed
+  // before the last beat must give B, one whose address phase is taken
+  // ENABLE_LATE_HCLK or more hclk edges after it must give A.
+  task automatic run_enable_race();
+    int     leads  [$];
+    int     delays [$];
+    longint address_hclk [$];
+    real    address_time [$];
+    real    done_time    [$];
+    int     first_frame;
+    int     first_result;
+    int     base;
+    int     outcome;
+    int     edges;
+    int     latest_b;
+    int     earliest_a;
+    int     seen;
+    ahb_resp_t resp;
+    logic [31:0] unused;
+    load_case("enable/race", 1'b1);
+    load_masks(1'b1);
+    for (int frame = 0; frame < frame_total; frame++)
+      if (mask_mem_a[frame] != mask_mem_b[(frame + frame_total - 1) % frame_total])
+        fatal($sformatf("enable_race: set A of frame %0d must be set B of the frame before", frame));
+    enable_run_start();
+    write_config(0);
+    write_enable(mask_mem_a[0], "enable_race: value before the first frame");
+
+    // Lead in beats before the last one, then a delay in hclk cycles. Four
+    // leads a core cycle apart meet every hclk edge around decode start.
+    leads.push_back(200);
+    delays.push_back(0);
+    leads.push_back(40);
+    delays.push_back(0);
+    for (int lead = 38; lead <= 41; lead++) begin
+      for (int delay = 16; delay <= 20 + ENABLE_LATE_HCLK + 4; delay++) begin
+        leads.push_back(lead);
+        delays.push_back(delay);
+      end
+    end
+    leads.push_back(0);
+    delays.push_back(ENABLE_LATE_HCLK + 60);
+    leads.push_back(0);
+    delays.push_back(ENABLE_LATE_HCLK + 300);
+
+    first_frame  = last_beat_hclk.size();
+    first_result = result_sets.size();
+    base         = beats_accepted;
+    for (int step = 0; step < leads.size(); step++)
+      queue_frame(step % frame_total, 3);
+    for (int step = 0; step < leads.size(); step++) begin
+      wait_beats(base + FRAME_BEATS * (step + 1) - leads[step], "enable_race");
+      wait_hclk(delays[step]);
+      reg_write(REG_CORE_ENABLE, mask_mem_b[step % frame_total], resp);
+      if (resp != RESP_OKAY)
+        fail($sformatf("enable_race step %0d: CORE_ENABLE write got %s", step, resp.name()));
+      address_hclk.push_back(ahb_address_hclk);
+      address_time.push_back(ahb_address_time);
+      done_time.push_back(ahb_done_time);
+    end
+    wait_results(first_result + leads.size(), RESULT_TIMEOUT * leads.size(), "enable_race");
+
+    latest_b   = -1000;
+    earliest_a = 1000;
+    seen       = 0;
+    for (int step = 0; step < leads.size(); step++) begin
+      outcome = result_sets[first_result + step];
+      edges   = int'(address_hclk[step] - last_beat_hclk[first_frame + step]);
+      if (outcome == 3)
+        fail($sformatf("enable_race step %0d: frame %0d decodes alike under A and B", step, step % frame_total));
+      if (outcome == 0)
+        continue;
+      if (done_time[step] < last_beat_time[first_frame + step] && outcome != 2)
+        fail($sformatf("enable_race step %0d: the write completed %0.3f ns before the last beat, but the decode used the value before it",
+                       step, last_beat_time[first_frame + step] - done_time[step]));
+      if (edges >= ENABLE_LATE_HCLK && outcome != 1)
+        fail($sformatf("enable_race step %0d: the address phase was taken %0d hclk edges after the last beat, but the decode used the new value",
+                       step, edges));
+      if (outcome == 2 && edges > latest_b)
+        latest_b = edges;
+      if (outcome == 1 && edges < earliest_a)
+        earliest_a = edges;
+      if (leads[step] < 100)
+        seen |= outcome;
+      note($sformatf("enable_race step %0d: address phase %0d hclk edges after the last beat, write %s it, decoded under %s",
+                     step, edges, done_time[step] < last_beat_time[first_frame + step] ? "completed before" : "ended after",
+                     outcome == 1 ? "A, the value before" : "B, the value written"));
+    end
+    if (seen != 3)
+      fail($sformatf("enable_race: the sweep saw only %s, so it missed the decode start", seen == 1 ? "A" : "B"));
+    note($sformatf("enable_race: latest write taken by its frame at %0d hclk edges, earliest left to the next at %0d",
+                   latest_b, earliest_a));
+    outcome = result_sets[first_result + leads.size() - 1];
+    check_decode_registers((leads.size() - 1) % frame_total, outcome == 1 ? 0 : 1, "enable_race: last frame");
+    expect_read(REG_CORE_ENABLE, mask_mem_b[(leads.size() - 1) % frame_total], '1, "enable_race: CORE_ENABLE at the end");
+  endtask
+
+  // A stuck bit in a decision macro word that the decode uses: the result
+  // goes wrong, MBIST names the macro, and with its core disabled every
+  // result is the model's again. CORE_WEIGHT of that core is not modelled.
+  task automatic run_enable_fault();
+    logic [71:0] fails;
+    logic [31:0] data;
+    logic [7:0]  enable;
+    ahb_resp_t   resp;
+    string       instance_name;
+    int          span;
+    int          count;
+    int          core;
+    load_case("enable/fault", 1'b1);
+    load_masks(1'b1);
+    if (fault_total != 1)
+      fatal($sformatf("enable_fault: %0d faults planted, one is needed", fault_total));
+    instance_name = fault_field(fault_text[0], 0);
+    core          = fault_bit[0] / 9;
+    if (fault_bit[0] % 9 > 2 || 96 * (fault_bit[0] % 9) + fault_field(fault_text[0], 1).atoi() > 255
+        || fault_last[0] != 64'h7FFF_FFFF_FFFF_FFFF || fault_bridge[0])
+      fatal($sformatf("enable_fault: fault %s must be stuck in a decision macro word of a user column to the end", fault_text[0]));
+    if (core_cycle > fault_first[0])
+      fatal($sformatf("enable_fault: fault %s was planted before the run began at cycle %0d", fault_text[0], core_cycle));
+    enable_run_start();
+    write_config(0);
+    wait_until_cycle(fault_first[0], "enable_fault: start of the fault");
+
+    // All cores enabled: the faulty core takes part and the result goes wrong.
+    queue_frame(0, SETS_OBSERVE | 2);
+    wait_results(results_seen + 1, RESULT_TIMEOUT, "enable_fault: frame 0, all cores enabled");
+    if (result_sets[result_sets.size() - 1] != SETS_OBSERVE)
+      fail($sformatf("enable_fault: with every core enabled frame 0 decodes as without fault %s, so the fault misses the decode",
+                     fault_text[0]));
+
+    // MBIST names the macro, and firmware disables its core.
+    mbist_run("enable_fault: MBIST", -1, span, count);
+    reg_read(REG_MBIST_FAIL0, data, resp);
+    fails[31:0] = data;
+    reg_read(REG_MBIST_FAIL1, data, resp);
+    fails[63:32] = data;
+    reg_read(REG_MBIST_FAIL2, data, resp);
+    fails[71:64] = data[7:0];
+    enable = 8'hFF;
+    for (int index = 0; index < 72; index++)
+      if (fails[index])
+        enable[index / 9] = 1'b0;
+    if ({24'h0, enable} != mask_mem_a[0] || enable[core])
+      fatal($sformatf("enable_fault: fail bits %018h give CORE_ENABLE %02h, the case is made for %02h",
+                      fails, enable, mask_mem_a[0]));
+    write_enable({24'h0, enable}, "enable_fault: faulty core disabled");
+
+    weight_unknown_core = core;
+    for (int frame = 0; frame < frame_total; frame++) begin
+      decode_set(frame, 0, $sformatf("enable_fault: %s disabled", instance_name));
+      check_winner_enabled(enable, $sformatf("enable_fault: frame %0d", frame));
+    end
+
+    // MBIST still tests every macro, the disabled core's included.
+    mbist_run("enable_fault: MBIST with the core disabled", -1, span, count);
+    expect_read(REG_CORE_ENABLE, {24'h0, enable}, '1, "enable_fault: CORE_ENABLE after MBIST");
+    decode_set(0, 0, "enable_fault: after the second MBIST");
+    check_winner_enabled(enable, "enable_fault: after the second MBIST");
+    weight_unknown_core = -1;
+  endtask
+
+  // Core reset asserted and released on its own, with a CORE_ENABLE write
+  // whose address phase is taken at the given hclk edge after the release
+  task automatic write_after_core_release(input int edge_index, input logic [31:0] value, output ahb_resp_t resp);
+    longint release_hclk;
+    core_reset_assert();
+    #(reset_min_ns);
+    @(negedge hclk);
+    fork
+      begin
+        repeat (edge_index - 1)
+          @(negedge hclk);
+        reg_write(REG_CORE_ENABLE, value, resp);
+      end
+      begin
+        @(posedge hclk);
+        #(0.2);
+        core_rst_n   = 1'b1;
+        release_hclk = hclk_cycle;
+      end
+    join
+    if (ahb_address_hclk - release_hclk != edge_index)
+      fail($sformatf("enable_reset: write meant for hclk edge %0d after core_rst_n rose was taken at edge %0d",
+                     edge_index, ahb_address_hclk - release_hclk));
+  endtask
+
+  task automatic run_enable_reset();
+    logic [31:0] data;
+    logic [31:0] disabled;
+    logic [31:0] held;
+    logic [31:0] value;
+    ahb_resp_t   resp;
+    ahb_resp_t   write_resp;
+    real         reset_time;
+    int          length;
+    int          base;
+    int          set;
+    fw_random = 1'b1;
+    fw_check  = 1'b1;
+    load_case("enable/reset", 1'b1);
+    load_masks(1'b1);
+    disabled = mask_mem_a[0];
+    for (int frame = 0; frame < frame_total; frame++)
+      if (mask_mem_a[frame] != disabled || mask_mem_b[frame] != ENABLE_RESET)
+        fatal("enable_reset: set A must hold one value for every frame and set B 0xFF");
+    for (int index = 0; index < config_total[0]; index++)
+      if ((config_word(0, index) & 64'hFFFF_FFFF) != 64'(config_reset(config_word(0, index) >> 32)))
+        fail("enable_reset: the case must keep the reset configuration");
+    enable_run_start();
+    write_config(0);
+    expect_read(REG_CORE_ENABLE, ENABLE_RESET, '1, "enable_reset: CORE_ENABLE after reset");
+
+    // Write in the first hclk cycle after a fabric reset: it waits, then completes.
+    pulse_reset(1'b0, 1'b1);
+    expect_write(REG_CORE_ENABLE, disabled, RESP_OKAY, "enable_reset: write in the first hclk cycle after hresetn");
+    expect_read(REG_CORE_ENABLE, disabled, '1, "enable_reset: value written after hresetn");
+    decode_set(0, 0, "enable_reset: core disabled");
+
+    // Fabric reset in mid-decode with a CORE_ENABLE read in flight
+    base = beats_accepted;
+    queue_frame(1, 1);
+    queue_frame(2, 1);
+    wait_beats(base + frame_length[1], "enable_reset: fabric reset");
+    wait_core(400);
+    fork
+      reg_read(REG_CORE_ENABLE, data, resp);
+      begin
+        @(ahb_address_event);
+        wait_core(1);
+        pulse_reset(1'b0, 1'b1);
+      end
+    join
+    expect_read(REG_CORE_ENABLE, disabled, '1, "enable_reset: CORE_ENABLE kept through hresetn");
+    check_config_reset("enable_reset: after hresetn");
+    wait_results(results_seen + 2, 2 * RESULT_TIMEOUT, "enable_reset: decodes across hresetn");
+    check_decode_registers(2, 0, "enable_reset: across hresetn");
+    for (int frame = 0; frame < frame_total; frame++)
+      decode_set(frame, 0, "enable_reset: after hresetn");
+
+    // Fabric reset over the cycles of a CORE_ENABLE write: the write lands or not.
+    reg_write(REG_CORE_ENABLE, disabled, resp);
+    length = int'((ahb_done_time - ahb_address_time) / core_period_ns) + 2;
+    note($sformatf("enable_reset: a CORE_ENABLE write takes %0d hclk cycles", ahb_wait_cycles));
+    held = disabled;
+    for (int offset = 0; offset <= length; offset++) begin
+      value = (held == disabled) ? ENABLE_RESET : disabled;
+      fork
+        reg_write(REG_CORE_ENABLE, value, write_resp);
+        begin
+          @(ahb_address_event);
+          wait_core(offset);
+          pulse_reset(1'b0, 1'b1);
+        end
+      join
+      reg_read(REG_CORE_ENABLE, data, resp);
+      if (resp != RESP_OKAY || (data != held && data != value) || (data != value && write_resp == RESP_OKAY))
+        fail($sformatf("enable_reset: hresetn sweep %0d, CORE_ENABLE reads %08h (%s) after a write of %08h over %08h",
+                       offset, data, resp.name(), value, held));
+      held = data;
+      decode_set(offset % frame_total, held == disabled ? 0 : 1, $sformatf("enable_reset: hresetn sweep %0d", offset));
+    end
+
+    // Core reset in mid-decode with the core disabled: the value returns to 0xFF.
+    write_enable(disabled, "enable_reset: before the core reset");
+    base = beats_accepted;
+    queue_frame(0, 1);
+    wait_beats(base + frame_length[0], "enable_reset: core reset");
+    wait_core(400);
+    core_reset_assert();
+    reg_read(REG_CORE_ENABLE, data, resp);
+    if (resp != RESP_ERROR)
+      fail($sformatf("enable_reset: CORE_ENABLE read during the core reset got %s", resp.name()));
+    expect_write(REG_CORE_ENABLE, disabled, RESP_ERROR, "enable_reset: write during the core reset");
+    wait_hclk(RESET_MIN_HCLK);
+    core_rst_n = 1'b1;
+    wait_hclk(8);
+    expect_read(REG_CORE_ENABLE, ENABLE_RESET, '1, "enable_reset: CORE_ENABLE after core_rst_n");
+    for (int frame = 0; frame < frame_total; frame++)
+      decode_set(frame, 1, "enable_reset: after core_rst_n");
+
+    // Core reset over the cycles of a CORE_ENABLE write: 0xFF afterwards
+    for (int offset = 0; offset <= length; offset++) begin
+      fork
+        reg_write(REG_CORE_ENABLE, disabled, resp);
+        begin
+          @(ahb_address_event);
+          wait_core(offset);
+          reset_time = $realtime;
+          core_reset_assert();
+          release_core_at(reset_time + reset_min_ns);
+        end
+      join
+      check_caught(resp, reset_time, $sformatf("enable_reset: CORE_ENABLE write, core reset at core cycle %0d", offset));
+      wait_hclk(8);
+      expect_read(REG_CORE_ENABLE, ENABLE_RESET, '1, $sformatf("enable_reset: core reset sweep %0d", offset));
+    end
+    decode_set(0, 1, "enable_reset: after the core reset sweep");
+
+    // Write in the first cycles after core_rst_n rises: ERROR at the first
+    // hclk edge, OKAY from the sixth, either in between.
+    for (int edge_index = 1; edge_index <= 8; edge_index++) begin
+      write_after_core_release(edge_index, disabled, resp);
+      if (resp == RESP_ABORT || (edge_index == 1 && resp != RESP_ERROR) || (edge_index >= 6 && resp != RESP_OKAY))
+        fail($sformatf("enable_reset: write taken at hclk edge %0d after core_rst_n rose got %s", edge_index, resp.name()));
+      wait_hclk(8);
+      set = (resp == RESP_OKAY) ? 0 : 1;
+      expect_read(REG_CORE_ENABLE, set == 0 ? disabled : ENABLE_RESET, '1,
+                  $sformatf("enable_reset: write at edge %0d after core_rst_n ended %s", edge_index, resp.name()));
+      note($sformatf("enable_reset: write taken at hclk edge %0d after core_rst_n rose got %s", edge_index, resp.name()));
+      decode_set(edge_index % frame_total, set, $sformatf("enable_reset: write at edge %0d after core_rst_n", edge_index));
+    end
+  endtask
+
+  // One core enabled, and a decode that ends at max_iter with one broadcast
+  // boundary before it. A disabled core stops on weight 0, and otherwise
+  // either keeps pace and reports the last boundary, or reaches the
+  // broadcast boundary after the hub's resume and waits there, since the
+  // hub resumes only at its own broadcast boundaries. Its last report must
+  // therefore name the end or a multiple of the interval, with the model's
+  // weight of that core at that boundary.
+  task automatic run_enable_wait();
+    logic [63:0] word;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [15:0] status;
+    logic [7:0]  enable;
+    ahb_resp_t   resp;
+    string       what;
+    int          max_iter;
+    int          interval;
+    int          iterations;
+    int          boundary;
+    int          waits;
+    max_iter = -1;
+    interval = 0;
+    load_case("enable/wait", 1'b0);
+    load_masks(1'b0);
+    load_boundaries();
+    for (int index = 0; index < config_total[0]; index++) begin
+      word = config_word(0, index);
+      if (word[43:32] == REG_DECODE) begin
+        max_iter = (word[3:0] == 4'd0) ? 1 : int'(word[3:0]);
+        interval = int'(word[7:4]);
+      end
+    end
+    if (max_iter < 0 || interval == 0 || interval >= max_iter || max_iter > 2 * interval)
+      fatal("enable_wait: the case must write DECODE with exactly one broadcast boundary before max_iter");
+    enable_run_start();
+    write_config(0);
+
+    waits = 0;
+    for (int frame = 0; frame < frame_total; frame++) begin
+      enable = mask_mem_a[frame][7:0];
+      what   = $sformatf("enable_wait: frame %0d under CORE_ENABLE %02h", frame, enable);
+      status = result_status(0, frame);
+      iterations = int'(status[10:7]);
+      if (enable == 8'h00 || (enable & (enable - 8'd1)) != 8'h00 || status[14] || iterations != max_iter)
+        fatal($sformatf("%s: the case must enable one core and decode to max_iter", what));
+      write_enable({24'h0, enable}, what);
+      queue_frame(frame, 1);
+      wait_results(results_seen + 1, RESULT_TIMEOUT, what);
+      expected = weight_word(0, weight_first[0][frame] + int'(status[13:11]));
+      expect_read(REG_RESULT, {4'h0, expected[11:0], status}, RESULT_MASK, {what, ": RESULT"});
+      check_status({what, ": STATUS"});
+
+      for (int core = 0; core < NUM_CORES; core++) begin
+        expected = weight_word(0, weight_first[0][frame] + core);
+        if (enable[core] || expected[11:0] == 12'd0) begin
+          expect_read(reg_core_weight(core), expected, WEIGHT_MASK,
+                      $sformatf("%s: CORE_WEIGHT(%0d)", what, core));
+          continue;
+        end
+        reg_read(reg_core_weight(core), data, resp);
+        boundary = int'(data[19:16]);
+        if (resp != RESP_OKAY) begin
+          fail($sformatf("%s: CORE_WEIGHT(%0d) read got %s", what, core, resp.name()));
+          continue;
+        end
+        if (boundary < 1 || boundary > iterations || (boundary != iterations && boundary % interval != 0)) begin
+          fail($sformatf("%s: CORE_WEIGHT(%0d) reads %08h, whose boundary %0d is neither the end (%0d) nor a broadcast boundary (every %0d)",
+                         what, core, data, boundary, iterations, interval));
+          continue;
+        end
+        expected = boundary_mem[boundary_first[frame] + NUM_CORES * (boundary - 1) + core];
+        if (((data ^ expected) & WEIGHT_MASK) != 0)
+          fail($sformatf("%s: CORE_WEIGHT(%0d) reads %08h, the model's weight at boundary %0d is %0d",
+                         what, core, data, boundary, expected[11:0]));
+        if (boundary < iterations) begin
+          waits++;
+          note($sformatf("%s: disabled core %0d waited at boundary %0d", what, core, boundary));
+        end
+      end
+      check_winner_enabled(enable, what);
+    end
+    if (waits == 0)
+      fail("enable_wait: no disabled core waited at a broadcast boundary, so the run no longer tests the wait");
+  endtask
+
+  // Sign-off takes at most twelve runs, so a core enable run can follow a
+  // released run in the same simulation, named by +then=<run>.
+  string follow_name;
+  bit    follow_started = 1'b0;
+  bit    enable_alone   = 1'b0;
+
   task automatic end_run();
     wait_core(20);
     if (expect_frame.size() != 0)
       fail($sformatf("%0d results still expected at the end", expect_frame.size()));
-    note($sformatf("run %s ends at %0.1f ns, core cycle %0d", test_name, $realtime, core_cycle));
-    verdict();
+    note($sformatf("run %s ends at %0.1f ns, core cycle %0d", follow_started ? follow_name : test_name,
+                   $realtime, core_cycle));
+    if (follow_name != "" && !follow_started)
+      follow_started = 1'b1;
+    else
+      verdict();
   endtask
 
   // One process for each run keeps every process of the bench small.
@@ -2105,6 +2644,38 @@
     end
   end
 
+  // Core enable runs, alone or after a released run
+  function automatic bit enable_run(input string name);
+    return test_name == name || (follow_started && follow_name == name);
+  endfunction
+
+  initial begin
+    wait (bench_started);
+    wait (enable_alone || follow_started);
+    if (enable_run("enable_winner")) begin
+      run_enable_sequence("winner");
+      end_run();
+    end else if (enable_run("enable_single")) begin
+      run_enable_sequence("single");
+      end_run();
+    end else if (enable_run("enable_zero")) begin
+      run_enable_sequence("zero");
+      end_run();
+    end else if (enable_run("enable_race")) begin
+      run_enable_race();
+      end_run();
+    end else if (enable_run("enable_fault")) begin
+      run_enable_fault();
+      end_run();
+    end else if (enable_run("enable_reset")) begin
+      run_enable_reset();
+      end_run();
+    end else if (enable_run("enable_wait")) begin
+      run_enable_wait();
+      end_run();
+    end
+  end
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -2116,6 +2687,9 @@
     // Reset state of the bench's own inputs, random for reset_both
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", follow_name))
+      follow_name = "";
+    enable_alone = test_name.substr(0, 6) == "enable_";
     core_rst_n  = 1'b0;
     hresetn     = 1'b0;
     test_mode   = 1'b0;
@@ -2158,11 +2732,19 @@
 
     case (test_name)
       "workload", "mbist", "early", "bcast", "exclusion", "reset_core", "reset_fabric",
-      "reset_both", "framing", "backpressure", "config_race", "passthrough":
+      "reset_both", "framing", "backpressure", "config_race", "passthrough",
+      "enable_winner", "enable_single", "enable_zero", "enable_race", "enable_fault", "enable_reset",
+      "enable_wait":
         bench_started = 1'b1;
       default:
         fatal($sformatf("unknown run %s", test_name));
     endcase
+    case (follow_name)
+      "", "enable_winner", "enable_single", "enable_zero", "enable_race", "enable_fault", "enable_reset",
+      "enable_wait": ;
+      default:
+        fatal($sformatf("unknown run %s to follow %s", follow_name, test_name));
+    endcase
   end
 
 endmodule
--- a/tb/bfd_tb_pkg.sv
+++ b/tb/bfd_tb_pkg.sv
@@ -17,6 +17,7 @@
   localparam logic [11:0] REG_MBIST_FAIL0  = 12'h018;
   localparam logic [11:0] REG_MBIST_FAIL1  = 12'h01C;
   localparam logic [11:0] REG_MBIST_FAIL2  = 12'h020;
+  localparam logic [11:0] REG_CORE_ENABLE  = 12'h024;
   localparam logic [11:0] REG_CORE_BASE    = 12'h040;
 
   localparam int          NUM_CORES        = 8;
@@ -40,6 +41,7 @@
   localparam logic [31:0] ID_VALUE         = 32'h4246_4401;
   localparam logic [31:0] DECODE_RESET     = 32'h0000_0023;
   localparam logic [31:0] THRESH_RESET     = 32'h0012_3344;
+  localparam logic [31:0] ENABLE_RESET     = 32'h0000_00FF;
 
   function automatic logic [31:0] sched_reset(input int core);
     logic [8:0] stride;
@@ -115,4 +117,9 @@
   localparam int          SOLID_CYCLES     = 1280;
   localparam int          ERRORS_SHOWN     = 20;
 
+  // hclk edges from the acceptance of a frame's last rd_ beat to the edge
+  // that takes a CORE_ENABLE write's address phase, from which the write
+  // can no longer reach that frame's decode
+  localparam int          ENABLE_LATE_HCLK = 14;
+
 endpackage
