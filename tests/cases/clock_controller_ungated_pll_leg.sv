// ============================================================================
// clock_controller_ungated_pll_leg.sv  Controller whose PLL leg has no gate latch
// ============================================================================

module wdp_clock_controller (
  input  logic pll_clk,
  input  logic shift_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_enable,
  output logic clk_out
);

  // ==========================================================================
  // Shift leg
  // ==========================================================================

  // The gate latch holds its enable while shift_clk is high, so the raw test
  // pins need no synchronizer here.
  logic shift_gclk;

  wdp_clock_gate u_shift_gate (
    .clk         (shift_clk),
    .enable      (test_mode & scan_en),
    .test_enable (1'b0),
    .gclk        (shift_gclk)
  );

  // ==========================================================================
  // PLL leg
  // ==========================================================================

  // Test pin synchronizers
  logic test_mode_sync;
  logic scan_en_sync;
  logic occ_enable_sync;

  wdp_sync #(.WIDTH(1)) u_test_mode_sync (
    .clk (pll_clk),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  wdp_sync #(.WIDTH(1)) u_scan_en_sync (
    .clk (pll_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  wdp_sync #(.WIDTH(1)) u_occ_enable_sync (
    .clk (pll_clk),
    .d   (occ_enable),
    .q   (occ_enable_sync)
  );

  // Capture pulse window
  // The window is loaded with two ones on the fall of scan_en and shifts out
  // one per cycle. It holds no reset, so it is cleared in functional mode and
  // in shift, and empties by itself within two cycles otherwise.
  logic       scan_en_last;
  logic [1:0] capture_window;
  logic       capture_start;

  assign capture_start = test_mode_sync & occ_enable_sync & scan_en_last & ~scan_en_sync;

  always_ff @(posedge pll_clk) begin
    scan_en_last <= scan_en_sync;

    if (!test_mode_sync || scan_en_sync)
      capture_window <= 2'b00;
    else if (capture_start)
      capture_window <= 2'b11;
    else
      capture_window <= {capture_window[0], 1'b0};
  end

  // Faulty on purpose: the PLL leg is a plain AND enabled by the raw
  // test_mode, so a mode change in the high phase of pll_clk cuts a pulse.
  logic pll_gclk;

  assign pll_gclk = pll_clk & (~test_mode | capture_window[1]);

  // ==========================================================================
  // Output
  // ==========================================================================

  OR2x4_ASAP7_75t_SL u_clock_or (
    .A (shift_gclk),
    .B (pll_gclk),
    .Y (clk_out)
  );

endmodule
