// ============================================================================
// wdp_reset_sync.sv          Reset synchronizer, asynchronous assertion
// ============================================================================

module wdp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Test mode bypass
  // Built from kit cells, because a synthesized mux keeps a consensus term
  // through which the raw reset would reach the logic in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (stage_2),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

endmodule
