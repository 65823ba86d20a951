// ============================================================================
// selftest.sv : one asynchronous fabric clear sampled, one clean crossing
// ============================================================================

module reset_crossing_selftest (
  input  logic hclk,
  input  logic hresetn,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic flag_in,
  input  logic data_in,
  output logic flag_synced,
  output logic clean_sample_q,
  output logic bad_sample_q
);

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic flag_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      flag_q <= 1'b0;
    end else begin
      flag_q <= flag_in;
    end
  end

  // ==========================================================================
  // Fabric reset asserted and released on core_clk
  // ==========================================================================

  logic core_fabric_reset_n;
  logic clean_source_q;

  sync_2ff u_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (hresetn | test_mode),
    .q     (core_fabric_reset_n)
  );

  always_ff @(posedge core_clk or negedge core_fabric_reset_n) begin
    if (!core_fabric_reset_n) begin
      clean_source_q <= 1'b0;
    end else begin
      clean_source_q <= data_in;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clean_sample_q <= 1'b0;
    end else begin
      clean_sample_q <= clean_source_q ^ data_in;
    end
  end

  // ==========================================================================
  // Crossing of the fabric flag
  // ==========================================================================

  sync_2ff u_flag_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (flag_q),
    .q     (flag_synced)
  );

`ifdef BAD_PATH
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bad_sample_q <= 1'b0;
    end else begin
      bad_sample_q <= flag_q & data_in;
    end
  end
`else
  assign bad_sample_q = 1'b0;
`endif

endmodule
