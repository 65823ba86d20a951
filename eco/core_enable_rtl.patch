diff -ruN a/rtl/bfd_hub.sv b/rtl/bfd_hub.sv
--- a/rtl/bfd_hub.sv
+++ b/rtl/bfd_hub.sv
@@ -32,6 +32,9 @@
   input  logic [NUM_CORES*WEIGHT_BITS-1:0]   sts_weight,
   input  logic [NUM_CORES-1:0]               sts_done,
 
+  // CORE_ENABLE register
+  input  logic [NUM_CORES-1:0]               core_enable,
+
   // Unloader returns
   input  logic                               unload_credit,
   input  logic                               unload_request,
@@ -106,6 +109,25 @@
   end
 
   // ==========================================================================
+  // Cores in the decode
+  // ==========================================================================
+
+  // The enables are taken with the decode's parameters. A mask of zero
+  // enables every core, so a decode can never be left without one.
+  logic [NUM_CORES-1:0] enable_q;
+  logic                 single_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_q <= '1;
+      single_q <= 1'b0;
+    end else if (frame_loaded) begin
+      enable_q <= (core_enable == '0) ? '1 : core_enable;
+      single_q <= (core_enable != '0) && ((core_enable & (core_enable - 1'b1)) == '0);
+    end
+  end
+
+  // ==========================================================================
   // Boundary slots
   // ==========================================================================
 
@@ -120,6 +142,7 @@
   logic [NUM_CORES-1:0]             current_valid;
   logic [NUM_CORES-1:0]             current_zero;
   logic [NUM_CORES*WEIGHT_BITS-1:0] current_weight;
+  logic [NUM_CORES*WEIGHT_BITS-1:0] enabled_weight;
 
   always_comb begin
     for (int core = 0; core < NUM_CORES; core++) begin
@@ -177,8 +200,17 @@
   logic [WEIGHT_BITS-1:0] tree_weight;
   logic [2:0]             tree_core;
 
-  assign all_reported = &current_valid;
-  assign any_zero     = |current_zero;
+  // A disabled core's slot may never be written, so its weight enters the
+  // tree as all ones, above any syndrome weight, and it can never win.
+  assign all_reported = &(current_valid | ~enable_q);
+  assign any_zero     = |(current_zero & enable_q);
+
+  always_comb begin
+    for (int core = 0; core < NUM_CORES; core++) begin
+      enabled_weight[core*WEIGHT_BITS +: WEIGHT_BITS] =
+        current_weight[core*WEIGHT_BITS +: WEIGHT_BITS] | {WEIGHT_BITS{~enable_q[core]}};
+    end
+  end
 
   // A max_iter of 0 runs one iteration.
   assign max_iter_used  = (max_iter_q == 4'd0) ? 4'd1 : max_iter_q;
@@ -193,7 +225,7 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .start        (boundary_ready),
-    .weights      (current_weight),
+    .weights      (enabled_weight),
     .result_valid (tree_valid),
     .min_weight   (tree_weight),
     .min_core     (tree_core)
@@ -237,10 +269,10 @@
   logic finish_now;
   logic resume_q;
 
-  assign all_done     = &sts_done;
+  assign all_done     = &(sts_done | ~enable_q);
   assign start_decode = (state == HUB_LOADED) & ~unload_busy & all_done;
   assign advance      = (state == HUB_DECIDE) & tree_valid;
-  assign send_now     = advance & bcast_due_q;
+  assign send_now     = advance & bcast_due_q & ~single_q;
   assign finish_now   = (state == HUB_FINISH) & tree_valid;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -251,7 +283,7 @@
       bcast_due_q <= 1'b0;
       resume_q    <= 1'b0;
     end else begin
-      resume_q <= last_state_beat;
+      resume_q <= last_state_beat | (advance & bcast_due_q & single_q);
       case (state)
         HUB_IDLE: begin
           if (frame_loaded) begin
@@ -275,7 +307,7 @@
           if (tree_valid) begin
             boundary    <= boundary + 4'd1;
             bcast_count <= bcast_due_q ? 4'd0 : bcast_count + 4'd1;
-            state       <= bcast_due_q ? HUB_SEND : HUB_RUN;
+            state       <= send_now ? HUB_SEND : HUB_RUN;
           end
         end
         HUB_SEND: begin
diff -ruN a/rtl/bfd_regs.sv b/rtl/bfd_regs.sv
--- a/rtl/bfd_regs.sv
+++ b/rtl/bfd_regs.sv
@@ -37,7 +37,8 @@
   input  logic [11:0]            st_last_weight,
   input  logic [71:0]            st_mbist_fail,
   input  logic [15:0]            st_mbist_cycles,
-  input  logic [8*16-1:0]        st_core_weight
+  input  logic [8*16-1:0]        st_core_weight,
+  output logic [7:0]             core_enable
 );
 
   // ==========================================================================
@@ -101,6 +102,8 @@
   logic [31:0] config_read_data;
   logic        access_req;
   logic [5:0]  access_index;
+  logic        access_write;
+  logic [7:0]  access_write_data;
   logic        access_ack;
   logic        access_error;
   logic [31:0] access_data;
@@ -128,6 +131,8 @@
     .config_read_data  (config_read_data),
     .access_req_q      (access_req),
     .access_index_q    (access_index),
+    .access_write_q    (access_write),
+    .access_write_data_q (access_write_data),
     .access_ack        (access_ack),
     .access_error      (access_error),
     .access_data       (access_data)
@@ -157,11 +162,14 @@
     .handshake_reset_n   (core_handshake_reset_n),
     .access_req          (access_req),
     .access_index        (access_index),
+    .access_write        (access_write),
+    .access_write_data   (access_write_data),
     .access_ack_q        (access_ack),
     .access_error_q      (access_error),
     .access_data_q       (access_data),
     .mbist_start         (mbist_start),
     .mbist_allowed       (mbist_allowed),
+    .core_enable_q       (core_enable),
     .st_idle             (st_idle),
     .st_mbist_running    (st_mbist_running),
     .st_mbist_done       (st_mbist_done),
diff -ruN a/rtl/bfd_regs_agent.sv b/rtl/bfd_regs_agent.sv
--- a/rtl/bfd_regs_agent.sv
+++ b/rtl/bfd_regs_agent.sv
@@ -11,12 +11,15 @@
 
   input  logic              access_req,
   input  logic [5:0]        access_index,
+  input  logic              access_write,
+  input  logic [7:0]        access_write_data,
   output logic              access_ack_q,
   output logic              access_error_q,
   output logic [31:0]       access_data_q,
 
   output logic              mbist_start,
   input  logic              mbist_allowed,
+  output logic [7:0]        core_enable_q,
 
   input  logic              st_idle,
   input  logic              st_mbist_running,
@@ -70,6 +73,20 @@
   end
 
   // ==========================================================================
+  // Core enables
+  // ==========================================================================
+
+  // Only the core reset restores the enables, so a fabric reset alone cannot
+  // bring a core that failed MBIST back into the decode.
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      core_enable_q <= 8'hff;
+    end else if (access_take && access_write && access_index == WORD_CORE_ENABLE) begin
+      core_enable_q <= access_write_data;
+    end
+  end
+
+  // ==========================================================================
   // Status capture
   // ==========================================================================
 
@@ -103,6 +120,9 @@
         WORD_MBIST_FAIL2: begin
           status_word = {24'd0, st_mbist_fail[71:64]};
         end
+        WORD_CORE_ENABLE: begin
+          status_word = {24'd0, core_enable_q};
+        end
         default: begin
         end
       endcase
diff -ruN a/rtl/bfd_regs_pkg.sv b/rtl/bfd_regs_pkg.sv
--- a/rtl/bfd_regs_pkg.sv
+++ b/rtl/bfd_regs_pkg.sv
@@ -17,6 +17,7 @@
   localparam logic [5:0] WORD_MBIST_FAIL0  = 6'd6;
   localparam logic [5:0] WORD_MBIST_FAIL1  = 6'd7;
   localparam logic [5:0] WORD_MBIST_FAIL2  = 6'd8;
+  localparam logic [5:0] WORD_CORE_ENABLE = 6'd9;
 
   // ==========================================================================
   // Per-core group (0x040 + 16i)
diff -ruN a/rtl/bfd_regs_slave.sv b/rtl/bfd_regs_slave.sv
--- a/rtl/bfd_regs_slave.sv
+++ b/rtl/bfd_regs_slave.sv
@@ -28,6 +28,8 @@
 
   output logic        access_req_q,
   output logic [5:0]  access_index_q,
+  output logic        access_write_q,
+  output logic [7:0]  access_write_data_q,
   input  logic        access_ack,
   input  logic        access_error,
   input  logic [31:0] access_data
@@ -41,7 +43,8 @@
     PHASE_ERROR,
     PHASE_MBIST_DATA,
     PHASE_ISSUE,
-    PHASE_WAIT
+    PHASE_WAIT,
+    PHASE_ENABLE_DATA
   } phase_t;
 
   // ==========================================================================
@@ -55,9 +58,11 @@
   logic       word_writable;
   logic       word_core;
   logic       word_mbist;
+  logic       word_enable;
   logic       address_error;
   logic       address_core_read;
   logic       address_mbist;
+  logic       address_enable;
 
   assign take = ahb_hsel & ahb_hready & (ahb_htrans inside {HTRANS_NONSEQ, HTRANS_SEQ});
   assign word = ahb_haddr[7:2];
@@ -68,6 +73,7 @@
     word_writable = 1'b0;
     word_core = 1'b0;
     word_mbist = 1'b0;
+    word_enable = 1'b0;
     if (core_group(word[5:4])) begin
       word_local = (word[1:0] == OFFSET_SCHED) || (word[1:0] == OFFSET_THRESH);
       word_writable = word_local;
@@ -88,6 +94,9 @@
         WORD_MBIST_CTRL: begin
           word_mbist = 1'b1;
         end
+        WORD_CORE_ENABLE: begin
+          word_enable = 1'b1;
+        end
         default: begin
         end
       endcase
@@ -95,9 +104,10 @@
   end
 
   // Writes to read-only words are ignored, and MBIST_CTRL reads as zero
-  assign address_error = ~legal | ~(word_local | word_core | word_mbist);
-  assign address_core_read = word_core & ~ahb_hwrite;
+  assign address_error = ~legal | ~(word_local | word_core | word_mbist | word_enable);
+  assign address_core_read = (word_core | word_enable) & ~ahb_hwrite;
   assign address_mbist = word_mbist & ahb_hwrite;
+  assign address_enable = word_enable & ahb_hwrite;
 
   assign config_read_index = word;
 
@@ -142,6 +152,7 @@
   logic   issue;
   logic   capture_local;
   logic   capture_core;
+  logic   capture_write;
 
   always_comb begin
     phase_next = phase_q;
@@ -152,6 +163,7 @@
     issue = 1'b0;
     capture_local = 1'b0;
     capture_core = 1'b0;
+    capture_write = 1'b0;
 
     case (phase_q)
       PHASE_IDLE: begin
@@ -167,6 +179,9 @@
           end else if (address_mbist) begin
             phase_next = PHASE_MBIST_DATA;
             ready_next = 1'b0;
+          end else if (address_enable) begin
+            phase_next = PHASE_ENABLE_DATA;
+            ready_next = 1'b0;
           end else begin
             write_next = word_writable & ahb_hwrite;
             capture_local = ~ahb_hwrite;
@@ -189,6 +204,12 @@
         end
       end
 
+      // The enable bits arrive with the data and are held for the agent
+      PHASE_ENABLE_DATA: begin
+        issue = 1'b1;
+        capture_write = 1'b1;
+      end
+
       PHASE_ISSUE: begin
         issue = 1'b1;
       end
@@ -238,6 +259,8 @@
       error_q <= 1'b0;
       write_q <= 1'b0;
       access_index_q <= '0;
+      access_write_q <= 1'b0;
+      access_write_data_q <= '0;
     end else begin
       phase_q <= phase_next;
       ready_q <= ready_next;
@@ -245,6 +268,10 @@
       write_q <= write_next;
       if (take && phase_q == PHASE_IDLE) begin
         access_index_q <= word;
+        access_write_q <= address_enable;
+      end
+      if (capture_write) begin
+        access_write_data_q <= ahb_hwdata[7:0];
       end
     end
   end
diff -ruN a/rtl/bfd_top.sv b/rtl/bfd_top.sv
--- a/rtl/bfd_top.sv
+++ b/rtl/bfd_top.sv
@@ -175,6 +175,7 @@
   logic [NUM_CORES*MACROS_PER_CORE-1:0] west_mbist_fail;
   logic [15:0]                          west_mbist_cycles;
   logic [NUM_CORES*16-1:0]              west_core_weight;
+  logic [NUM_CORES-1:0]                 core_enable;
 
   // An MBIST start is refused in any cycle that takes a frame beat.
   assign mbist_allowed = status_idle & ~rd_accept;
@@ -210,7 +211,8 @@
     .st_last_weight      (last_weight),
     .st_mbist_fail       (west_mbist_fail),
     .st_mbist_cycles     (west_mbist_cycles),
-    .st_core_weight      (west_core_weight)
+    .st_core_weight      (west_core_weight),
+    .core_enable         (core_enable)
   );
 
   // ==========================================================================
@@ -375,6 +377,7 @@
     .sts_iter         (report_iter),
     .sts_weight       (report_weight),
     .sts_done         (report_done),
+    .core_enable      (core_enable),
     .unload_credit    (east_credit),
     .unload_request   (east_request),
     .unload_core      (east_core),
