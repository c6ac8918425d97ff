// ============================================================================
// clock_controller_late_settle.sv  Controller that settles one edge late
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

  // Faulty on purpose: a third stage on scan_en, so that the window, and
  // clk_out after power-up, follow the pins one pll_clk edge later.
  logic scan_en_third;

  always_ff @(posedge pll_clk)
    scan_en_third <= scan_en_sync;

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

  assign capture_start = test_mode_sync & occ_enable_sync & scan_en_last & ~scan_en_third;

  always_ff @(posedge pll_clk) begin
    scan_en_last <= scan_en_third;

    if (!test_mode_sync || scan_en_third)
      capture_window <= 2'b00;
    else if (capture_start)
      capture_window <= 2'b11;
    else
      capture_window <= {capture_window[0], 1'b0};
  end

  logic pll_gclk;

  wdp_clock_gate u_pll_gate (
    .clk         (pll_clk),
    .enable      (~test_mode_sync | capture_window[1]),
    .test_enable (1'b0),
    .gclk        (pll_gclk)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  OR2x4_ASAP7_75t_SL u_clock_or (
    .A (shift_gclk),
    .B (pll_gclk),
    .Y (clk_out)
  );

endmodule
