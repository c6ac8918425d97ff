// ============================================================================
// clock_controller_whole_pulses.sv  Gated clocks pass only whole pulses
// ============================================================================

module clock_controller_whole_pulses (
  input logic formal_step,
  input logic pll_clk,
  input logic shift_clk,
  input logic test_mode,
  input logic scan_en,
  input logic occ_enable
);

  logic clk_out;

  wdp_clock_controller controller (
    .pll_clk    (pll_clk),
    .shift_clk  (shift_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_enable),
    .clk_out    (clk_out)
  );

  logic pll_gclk;
  logic shift_gclk;

  assign pll_gclk   = controller.pll_gclk;
  assign shift_gclk = controller.shift_gclk;

  // ==========================================================================
  // Previous step
  // ==========================================================================

  // Flops on formal_step become plain delays of one solver step, so these
  // hold the values of the step before. None is valid in the first step.
  logic started = 1'b0;
  logic pll_clk_before;
  logic pll_gclk_before;
  logic shift_clk_before;
  logic shift_gclk_before;

  always_ff @(posedge formal_step) begin
    started           <= 1'b1;
    pll_clk_before    <= pll_clk;
    pll_gclk_before   <= pll_gclk;
    shift_clk_before  <= shift_clk;
    shift_gclk_before <= shift_gclk;
  end

  logic pll_clk_rose, pll_clk_fell, pll_gclk_rose, pll_gclk_fell;
  logic shift_clk_rose, shift_clk_fell, shift_gclk_rose, shift_gclk_fell;

  assign pll_clk_rose    = started && !pll_clk_before && pll_clk;
  assign pll_clk_fell    = started && pll_clk_before && !pll_clk;
  assign pll_gclk_rose   = started && !pll_gclk_before && pll_gclk;
  assign pll_gclk_fell   = started && pll_gclk_before && !pll_gclk;
  assign shift_clk_rose  = started && !shift_clk_before && shift_clk;
  assign shift_clk_fell  = started && shift_clk_before && !shift_clk;
  assign shift_gclk_rose = started && !shift_gclk_before && shift_gclk;
  assign shift_gclk_fell = started && shift_gclk_before && !shift_gclk;

  // ==========================================================================
  // Whole pulses
  // ==========================================================================

  // A gated clock that is high only with its clock, rises only with it and
  // falls only with it passes each high phase whole or not at all.
  always_comb begin
    pll_leg_high_only_with_pll_clk: assert (!pll_gclk || pll_clk);

    if (pll_gclk_rose)
      pll_leg_rises_with_pll_clk: assert (pll_clk_rose);

    if (pll_gclk_fell)
      pll_leg_falls_with_pll_clk: assert (pll_clk_fell);

    shift_leg_high_only_with_shift_clk: assert (!shift_gclk || shift_clk);

    if (shift_gclk_rose)
      shift_leg_rises_with_shift_clk: assert (shift_clk_rose);

    if (shift_gclk_fell)
      shift_leg_falls_with_shift_clk: assert (shift_clk_fell);
  end

  // ==========================================================================
  // Clock high at power-up
  // ==========================================================================

  // The latch value at power-up is passed until the first fall of the clock,
  // which leaves a part of a pulse.
  always_comb begin
    pll_leg_high_at_power_up: cover (!started && pll_gclk);
    shift_leg_high_at_power_up: cover (!started && shift_gclk);
  end

endmodule
