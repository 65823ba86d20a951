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
  logic [61:0] original;
  logic [61:0] mutant;

  bfd_core_ctrl u_original (
    .clk, .rst_n, .config_valid, .config_data, .ctl_start, .ctl_stop, .ctl_resume, .ctl_send,
    .weight, .transfer_busy, .mbist_busy,
    .start_column         (original[8:0]),
    .first_column         (original[17:9]),
    .stride               (original[26:18]),
    .reload               (original[27]),
    .fill_issue           (original[28]),
    .issue                (original[29]),
    .wrap                 (original[30]),
    .first_iteration      (original[31]),
    .first_iteration_next (original[32]),
    .need_same            (original[37:33]),
    .need_weak            (original[42:38]),
    .need_strong          (original[47:43]),
    .running_next         (original[48]),
    .sender               (original[49]),
    .sender_next          (original[50]),
    .send_start           (original[51]),
    .boundary             (original[52]),
    .boundary_iter        (original[56:53]),
    .done                 (original[57]),
    .sparse               (original[58]),
    .short_period         (original[61:59])
  );

  bfd_core_ctrl_mutant u_mutant (
    .clk, .rst_n, .config_valid, .config_data, .ctl_start, .ctl_stop, .ctl_resume, .ctl_send,
    .weight, .transfer_busy, .mbist_busy,
    .start_column         (mutant[8:0]),
    .first_column         (mutant[17:9]),
    .stride               (mutant[26:18]),
    .reload               (mutant[27]),
    .fill_issue           (mutant[28]),
    .issue                (mutant[29]),
    .wrap                 (mutant[30]),
    .first_iteration      (mutant[31]),
    .first_iteration_next (mutant[32]),
    .need_same            (mutant[37:33]),
    .need_weak            (mutant[42:38]),
    .need_strong          (mutant[47:43]),
    .running_next         (mutant[48]),
    .sender               (mutant[49]),
    .sender_next          (mutant[50]),
    .send_start           (mutant[51]),
    .boundary             (mutant[52]),
    .boundary_iter        (mutant[56:53]),
    .done                 (mutant[57]),
    .sparse               (mutant[58]),
    .short_period         (mutant[61:59])
  );

  always_comb
    assert (original == mutant);

endmodule
