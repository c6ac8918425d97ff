// ============================================================================
// clock_controller_three_pulses.sv  Controller that passes three capture pulses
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
  // Faulty on purpose: the window is three bits long, so every capture passes
  // three pll_clk pulses instead of two.
  logic       scan_en_last;
  logic [2:0] capture_window;
  logic       capture_start;

  assign capture_start = test_mode_sync & occ_enable_sync & scan_en_last & ~scan_en_sync;

  always_ff @(posedge pll_clk) begin
    scan_en_last <= scan_en_sync;

    if (!test_mode_sync || scan_en_sync)
      capture_window <= 3'b000;
    else if (capture_start)
      capture_window <= 3'b111;
    else
      capture_window <= {capture_window[1:0], 1'b0};
  end

  logic pll_gclk;

  wdp_clock_gate u_pll_gate (
    .clk         (pll_clk),
    .enable      (~test_mode_sync | capture_window[2]),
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
