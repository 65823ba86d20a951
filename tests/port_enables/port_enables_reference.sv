// ============================================================================
// port_enables_reference.sv : macro port enables against release 1.3
// ============================================================================

// Inserted into a copy of bfd_core, one instance a partition. Release 1.3
// formed every macro port enable in the cycle of its access, from the state
// registers of that cycle. Release 1.4 forms it a cycle ahead and registers
// it in the wrapper. This module forms the 1.3 enable from the state of each
// cycle and compares it with the registered one. The decision read follows
// the present decision rule, which also reads in iteration 0 where the
// stride revisits columns.
module port_enables_reference
  import bfd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Control and schedule
  input  logic [1:0] state,
  input  logic       issue,
  input  logic       boundary,
  input  logic       stop,
  input  logic       first_iteration,
  input  logic       sparse,
  input  logic       s0_valid,
  input  logic [2:0] s0_bank,
  input  logic       s2_valid,
  input  logic [2:0] s2_bank,

  // Beats at the partition's input registers
  input  logic       bc_valid,
  input  logic [2:0] bc_kind,
  input  logic [8:0] bc_addr,
  input  logic       sender,

  // Send and unload
  input  logic       send_active,
  input  logic [7:0] send_index,
  input  logic       unload_active,
  input  logic [7:0] unload_index,
  input  logic [4:0] credits,

  // Registered enables at the macro pins
  input  logic [2:0] dec_ren,
  input  logic [2:0] dec_wen,
  input  logic [2:0] hard_ce,
  input  logic [2:0] hard_we,
  input  logic [2:0] weak_ce,
  input  logic [2:0] weak_we
);

  localparam logic [1:0] STATE_RUN   = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;
  localparam int         REPORTED    = 10;

  // ==========================================================================
  // Registers that release 1.4 no longer keeps
  // ==========================================================================

  logic       running;
  logic       s3_valid;
  logic [2:0] s3_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      running  <= !stop && (issue || (((state == STATE_RUN) || (state == STATE_DRAIN)) && !boundary));
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank <= s2_bank;
  end

  // ==========================================================================
  // Release 1.3 enables
  // ==========================================================================

  logic       load_valid;
  logic       receive_valid;
  logic       send_decision;
  logic       unload_issue;
  logic [2:0] beat_bank;
  logic [2:0] receive_bank;
  logic [2:0] send_bank;
  logic [2:0] unload_bank;

  assign load_valid    = bc_valid && (bc_kind == BC_LOAD);
  assign receive_valid = bc_valid && (bc_kind == BC_DEC) && !sender;
  assign send_decision = send_active && (send_index < 8'd144);
  assign unload_issue  = unload_active && (credits != 5'd0);

  bfd_core_column_split u_beat_split (
    .column (bc_addr),
    .bank   (beat_bank),
    .word   ()
  );

  bfd_core_beat_split u_receive_split (
    .beat (bc_addr[7:0]),
    .bank (receive_bank),
    .high (),
    .word ()
  );

  bfd_core_beat_split u_send_split (
    .beat (send_index),
    .bank (send_bank),
    .high (),
    .word ()
  );

  bfd_core_column_split u_unload_split (
    .column ({1'b0, unload_index}),
    .bank   (unload_bank),
    .word   ()
  );

  logic [2:0] expect_dec_ren;
  logic [2:0] expect_dec_wen;
  logic [2:0] expect_channel_ce;
  logic [2:0] expect_channel_we;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      if (running) begin
        expect_dec_ren[bank]    = s0_valid && (!first_iteration || sparse) && s0_bank[bank];
        expect_dec_wen[bank]    = s3_valid && s3_bank[bank];
        expect_channel_ce[bank] = s0_valid && s0_bank[bank];
        expect_channel_we[bank] = 1'b0;
      end else begin
        expect_dec_ren[bank]    = (send_decision && send_bank[bank]) || (unload_issue && unload_bank[bank]);
        expect_dec_wen[bank]    = receive_valid && receive_bank[bank];
        expect_channel_ce[bank] = load_valid && beat_bank[bank];
        expect_channel_we[bank] = load_valid && beat_bank[bank];
      end
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The compare starts after the first reset, because the bench may start
  // the registers from random values.
  logic   checked = 1'b0;
  longint cycles = 0;
  longint differences = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end else if (checked) begin
      cycles <= cycles + 1;
      if ({dec_ren, dec_wen, hard_ce, hard_we, weak_ce, weak_we} !=
          {expect_dec_ren, expect_dec_wen, expect_channel_ce, expect_channel_we, expect_channel_ce,
           expect_channel_we}) begin
        differences <= differences + 1;
        if (differences < REPORTED) begin
          $display({"PORT_ENABLES difference %m at %0t: ren %b wen %b hard ce %b we %b weak ce %b we %b, ",
                    "release 1.3 gives ren %b wen %b ce %b we %b"},
                   $time, dec_ren, dec_wen, hard_ce, hard_we, weak_ce, weak_we,
                   expect_dec_ren, expect_dec_wen, expect_channel_ce, expect_channel_we);
        end
      end
    end
  end

  final begin
    $display("PORT_ENABLES %m cycles %0d differences %0d", cycles, differences);
  end

endmodule
