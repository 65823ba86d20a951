// ============================================================================
// selftest.sv : fabric reset crossings, clean and flawed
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
  output logic bad_sample_q,
  output logic masked_q,
  output logic unmasked_q,
  output logic core_masked_q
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

  // ==========================================================================
  // Fabric registers reset on hclk edges
  // ==========================================================================

  logic fabric_released;
  logic fabric_reset;

  sync_2ff u_assert_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (fabric_released)
  );

  assign fabric_reset = ~hresetn & ~fabric_released;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      masked_q <= 1'b0;
    end else begin
      masked_q <= data_in;
    end
  end

`ifdef UNMASKED_PATH
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      unmasked_q <= 1'b0;
    end else begin
      unmasked_q <= data_in;
    end
  end
`else
  assign unmasked_q = 1'b0;
`endif

  // The same form on core_clk, where hresetn is not released on an edge
`ifdef CORE_MASKED_PATH
  logic core_fabric_released;

  sync_2ff u_core_assert_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (core_fabric_released)
  );

  always_ff @(posedge core_clk) begin
    if (~hresetn & ~core_fabric_released) begin
      core_masked_q <= 1'b0;
    end else begin
      core_masked_q <= data_in;
    end
  end
`else
  assign core_masked_q = 1'b0;
`endif

endmodule
