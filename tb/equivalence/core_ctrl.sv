// ============================================================================
// core_ctrl.sv : core control against its mutant, all outputs
// ============================================================================

module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic [63:0] config_data,
  input  logic        ctl_start,
  input  logic        ctl_stop,
  input  logic        ctl_resume,
  input  logic        ctl_send,
  input  logic [11:0] weight,
  input  logic        transfer_busy,
  input  logic        mbist_busy
);

  // Every output of the module, side by side
  logic [55:0] original;
  logic [55:0] mutant;

  bfd_core_ctrl u_original (
    .clk, .rst_n, .config_valid, .config_data, .ctl_start, .ctl_stop, .ctl_resume, .ctl_send,
    .weight, .transfer_busy, .mbist_busy,
    .start_column    (original[8:0]),
    .first_column    (original[17:9]),
    .stride          (original[26:18]),
    .reload          (original[27]),
    .fill_issue      (original[28]),
    .issue           (original[29]),
    .wrap            (original[30]),
    .first_iteration (original[31]),
    .need_same       (original[36:32]),
    .need_weak       (original[41:37]),
    .need_strong     (original[46:42]),
    .running         (original[47]),
    .sender          (original[48]),
    .send_start      (original[49]),
    .boundary        (original[50]),
    .boundary_iter   (original[54:51]),
    .done            (original[55])
  );

  bfd_core_ctrl_mutant u_mutant (
    .clk, .rst_n, .config_valid, .config_data, .ctl_start, .ctl_stop, .ctl_resume, .ctl_send,
    .weight, .transfer_busy, .mbist_busy,
    .start_column    (mutant[8:0]),
    .first_column    (mutant[17:9]),
    .stride          (mutant[26:18]),
    .reload          (mutant[27]),
    .fill_issue      (mutant[28]),
    .issue           (mutant[29]),
    .wrap            (mutant[30]),
    .first_iteration (mutant[31]),
    .need_same       (mutant[36:32]),
    .need_weak       (mutant[41:37]),
    .need_strong     (mutant[46:42]),
    .running         (mutant[47]),
    .sender          (mutant[48]),
    .send_start      (mutant[49]),
    .boundary        (mutant[50]),
    .boundary_iter   (mutant[54:51]),
    .done            (mutant[55])
  );

  always_comb
    assert (original == mutant);

endmodule
