// ============================================================================
// clock_controller_convergence.sv  Two controllers from any power-up state
// ============================================================================

module clock_controller_convergence (
  input logic pll_clk,
  input logic shift_clk,
  input logic test_mode,
  input logic scan_en,
  input logic occ_enable
);

  // ==========================================================================
  // Two copies on the same inputs
  // ==========================================================================

  logic clk_out_a;
  logic clk_out_b;

  wdp_clock_controller copy_a (
    .pll_clk    (pll_clk),
    .shift_clk  (shift_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_enable),
    .clk_out    (clk_out_a)
  );

  wdp_clock_controller copy_b (
    .pll_clk    (pll_clk),
    .shift_clk  (shift_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_enable),
    .clk_out    (clk_out_b)
  );

  // ==========================================================================
  // Edge count and shift_clk history
  // ==========================================================================

  // Edge 1 is the first rise of pll_clk, which samples the test pins. The
  // count is a flop on pll_clk like the controller's own, so it steps on
  // exactly the edges that they see.
  logic [2:0] pll_edges = 3'd0;

  always_ff @(posedge pll_clk)
    if (pll_edges != 3'd7)
      pll_edges <= pll_edges + 3'd1;

  // A rise of shift_clk means that it was low before.
  logic shift_clk_rose = 1'b0;
  logic shift_clk_was_low;

  always_ff @(posedge shift_clk)
    shift_clk_rose <= 1'b1;

  assign shift_clk_was_low = !shift_clk || shift_clk_rose;

  // ==========================================================================
  // Flop and latch states
  // ==========================================================================

  // Synchronizer stages in the order test_mode, scan_en, occ_enable
  logic [2:0] stage_1_a, stage_1_b;
  logic [2:0] stage_2_a, stage_2_b;
  logic [8:0] flops_a, flops_b;

  assign stage_1_a = {copy_a.u_test_mode_sync.stage_1, copy_a.u_scan_en_sync.stage_1, copy_a.u_occ_enable_sync.stage_1};
  assign stage_1_b = {copy_b.u_test_mode_sync.stage_1, copy_b.u_scan_en_sync.stage_1, copy_b.u_occ_enable_sync.stage_1};
  assign stage_2_a = {copy_a.u_test_mode_sync.stage_2, copy_a.u_scan_en_sync.stage_2, copy_a.u_occ_enable_sync.stage_2};
  assign stage_2_b = {copy_b.u_test_mode_sync.stage_2, copy_b.u_scan_en_sync.stage_2, copy_b.u_occ_enable_sync.stage_2};

  assign flops_a = {stage_1_a, stage_2_a, copy_a.scan_en_last, copy_a.capture_window};
  assign flops_b = {stage_1_b, stage_2_b, copy_b.scan_en_last, copy_b.capture_window};

  logic pll_enable_a, pll_enable_b;
  logic pll_latch_a, pll_latch_b;
  logic shift_latch_a, shift_latch_b;

  assign pll_enable_a  = copy_a.u_pll_gate.enable;
  assign pll_enable_b  = copy_b.u_pll_gate.enable;
  assign pll_latch_a   = copy_a.u_pll_gate.u_icg.enable_latched;
  assign pll_latch_b   = copy_b.u_pll_gate.u_icg.enable_latched;
  assign shift_latch_a = copy_a.u_shift_gate.u_icg.enable_latched;
  assign shift_latch_b = copy_b.u_shift_gate.u_icg.enable_latched;

  // ==========================================================================
  // Convergence
  // ==========================================================================

  // Each pll_clk edge settles one more rank of flops. The ranks below edge 5
  // are asserted as well, because they make the bound inductive.
  always_comb begin
    if (pll_edges >= 3'd1)
      stage_1_equal_after_edge_1: assert (stage_1_a == stage_1_b);

    if (pll_edges >= 3'd2)
      stage_2_equal_after_edge_2: assert (stage_2_a == stage_2_b);

    if (pll_edges >= 3'd3)
      scan_en_last_equal_after_edge_3: assert (copy_a.scan_en_last == copy_b.scan_en_last);

    if (pll_edges >= 3'd4)
      window_0_equal_after_edge_4: assert (copy_a.capture_window[0] == copy_b.capture_window[0]);

    if (pll_edges >= 3'd5)
      flops_equal_after_edge_5: assert (flops_a == flops_b);

    if (pll_edges >= 3'd5)
      pll_enable_equal_after_edge_5: assert (pll_enable_a == pll_enable_b);
  end

  // The PLL gate latch takes the settled enable in the low phase after
  // edge 5 and holds it through edge 6.
  always_comb begin
    if (pll_edges >= 3'd6 || (pll_edges == 3'd5 && !pll_clk))
      pll_latch_equal_after_edge_5_low: assert (pll_latch_a == pll_latch_b);

    if (pll_edges >= 3'd6)
      pll_leg_equal_from_edge_6: assert (copy_a.pll_gclk == copy_b.pll_gclk);

    if (shift_clk_was_low)
      shift_latch_equal_once_low: assert (shift_latch_a == shift_latch_b);

    if (shift_clk_was_low)
      shift_leg_equal_once_low: assert (copy_a.shift_gclk == copy_b.shift_gclk);

    if (pll_edges >= 3'd6 && shift_clk_was_low)
      clk_out_equal: assert (clk_out_a == clk_out_b);
  end

  // ==========================================================================
  // Tightness
  // ==========================================================================

  // Each rank can still differ one edge before its bound.
  always_comb begin
    stage_1_differs_before_edge_1: cover (pll_edges == 3'd0 && stage_1_a != stage_1_b);
    stage_2_differs_after_edge_1: cover (pll_edges == 3'd1 && stage_2_a != stage_2_b);
    scan_en_last_differs_after_edge_2: cover (pll_edges == 3'd2 && copy_a.scan_en_last != copy_b.scan_en_last);
    window_0_differs_after_edge_3: cover (pll_edges == 3'd3 && copy_a.capture_window[0] != copy_b.capture_window[0]);
    window_1_differs_after_edge_4: cover (pll_edges == 3'd4 && copy_a.capture_window[1] != copy_b.capture_window[1]);
    pll_leg_differs_at_edge_5: cover (pll_edges == 3'd5 && copy_a.pll_gclk != copy_b.pll_gclk);
    shift_leg_differs_before_low: cover (!shift_clk_was_low && copy_a.shift_gclk != copy_b.shift_gclk);
  end

endmodule
