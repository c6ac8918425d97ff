// ============================================================================
// wdp_clock_mux.sv           Static clock select
// ============================================================================

module wdp_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no 2:1 mux cell. The select is held static in each mode, so
  // a plain mux needs no glitch protection.
  assign clk_out = select ? clk1 : clk0;

endmodule
