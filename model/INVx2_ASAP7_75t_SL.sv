// ============================================================================
// INVx2_ASAP7_75t_SL.sv      Behavioural model of the kit inverter
// ============================================================================

module INVx2_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
