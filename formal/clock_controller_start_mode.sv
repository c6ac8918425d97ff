// ============================================================================
// clock_controller_start_mode.sv  Power-up in one mode with constant pins
// ============================================================================

module clock_controller_start_mode #(
  parameter bit TEST_MODE = 1'b0,
  parameter bit SCAN_EN   = 1'b0
) (
  input logic formal_step,
  input logic pll_clk,
  input logic shift_clk,
  input logic test_mode,
  input logic scan_en,
  input logic occ_enable
);

  // ==========================================================================
  // Mode table
  // ==========================================================================

  // Mode      Settle edge  Early pulse edges  Most early pulses
  // func      3            1 2                2
  // shift     4            1 2 3              3
  // capture   6            1 2 3 4 5          4
  //
  // Edge 0 stands for the part of a pulse that a PLL leg can pass when
  // pll_clk is high at power-up. From the settle edge on the leg passes
  // every pll_clk pulse in func and none in the test modes.
  localparam bit         CAPTURE     = TEST_MODE && !SCAN_EN;
  localparam int         SETTLE_EDGE = !TEST_MODE ? 3 : SCAN_EN ? 4 : 6;
  localparam logic [7:0] EARLY_EDGES = !TEST_MODE ? 8'b0000_0111 : SCAN_EN ? 8'b0000_1111 : 8'b0011_1111;
  localparam int         MOST_EARLY  = !TEST_MODE ? 2 : SCAN_EN ? 3 : 4;

  // ==========================================================================
  // Controller and pins
  // ==========================================================================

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

  assign pll_gclk = controller.pll_gclk;

  always_comb begin
    test_mode_held: assume (test_mode == TEST_MODE);
    scan_en_held: assume (scan_en == SCAN_EN);
    occ_enable_held: assume (occ_enable);
  end

  // ==========================================================================
  // One step per pll_clk phase
  // ==========================================================================

  // The pins are constant, so between pll_clk edges nothing that the PLL leg
  // sees can change, and a step per phase covers every run of the leg. Flops
  // on formal_step become plain delays of one solver step.
  logic started = 1'b0;
  logic pll_clk_before;

  always_ff @(posedge formal_step) begin
    started        <= 1'b1;
    pll_clk_before <= pll_clk;
  end

  always_comb
    if (started)
      pll_clk_toggles: assume (pll_clk != pll_clk_before);

  // ==========================================================================
  // Edge count and early pulses
  // ==========================================================================

  logic [2:0] pll_edges = 3'd0;

  always_ff @(posedge pll_clk)
    if (pll_edges != 3'd7)
      pll_edges <= pll_edges + 3'd1;

  // Bit n records a pulse of the PLL leg in the high phase after edge n.
  logic [7:0] early_pulses = 8'd0;
  logic [7:0] early_pulses_now;

  always_comb begin
    early_pulses_now = early_pulses;
    if (pll_gclk && pll_edges < SETTLE_EDGE)
      early_pulses_now[pll_edges] = 1'b1;
  end

  always_ff @(posedge formal_step)
    early_pulses <= early_pulses_now;

  logic [3:0] early_count;

  assign early_count = $countones(early_pulses_now[7:1]);

  // ==========================================================================
  // Bound and early pulses
  // ==========================================================================

  always_comb begin
    if (pll_edges >= SETTLE_EDGE)
      pll_leg_settled: assert (pll_gclk == (pll_clk && !TEST_MODE));

    early_pulses_only_at_listed_edges: assert ((early_pulses_now & ~EARLY_EDGES) == 8'd0);
    early_pulses_at_most: assert (early_count <= MOST_EARLY);

    // In capture a pulse at edge 3 needs scan_en_sync low after edge 1, and
    // one at edge 5 needs it high.
    if (CAPTURE)
      capture_edges_3_and_5_exclusive: assert (!(early_pulses_now[3] && early_pulses_now[5]));
  end

  // ==========================================================================
  // Reach and tightness
  // ==========================================================================

  for (genvar edge_index = 0; edge_index < 8; edge_index++) begin : g_early_edge
    if (EARLY_EDGES[edge_index]) begin : g_listed
      always_comb
        early_pulse_reached: cover (early_pulses_now[edge_index]);
    end
  end

  always_comb begin
    most_early_pulses_reached: cover (early_count == MOST_EARLY);
    unsettled_at_edge_before: cover (pll_edges == SETTLE_EDGE - 1 && pll_clk && pll_gclk != !TEST_MODE);
  end

endmodule
