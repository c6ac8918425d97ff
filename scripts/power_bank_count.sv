// ===========================================================================
// power_bank_count.sv        Cycles in which a register bank changes
// ===========================================================================

`timescale 1ns / 1ps

module power_bank_count #(
  parameter string NAME = ""
) (
  input logic          clk,
  input logic [1023:0] value
);

  longint unsigned edges;
  longint unsigned loads;
  logic [1023:0]   last;

  initial begin
    edges = 0;
    loads = 0;
  end

  // The value seen at an edge is the one loaded at the edge before, so a
  // difference counts the cycle that loaded it.
  always @(posedge clk) begin
    if (edges > 0 && value !== last)
      loads++;
    last = value;
    edges++;
  end

  final $display("power_bank %s %0d %0d %0.3f", NAME, edges, loads, $realtime);

endmodule
