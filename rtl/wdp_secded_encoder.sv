// ============================================================================
// wdp_secded_encoder.sv      Hsiao (288,278) check bit encoder
// ============================================================================

module wdp_secded_encoder (
  input  logic [277:0] data,
  output logic [9:0]   check
);

  // --------------------------------------------------------------------------
  // Parity check matrix
  // --------------------------------------------------------------------------

  // Data columns are every 10-bit value of weight 3 in ascending order, then
  // the first 158 values of weight 5. Row j collects the data bits whose
  // column has bit j set.
  function automatic logic [277:0] row_mask(input logic [3:0] row);
    logic [277:0] mask;
    logic [9:0]   column;
    int           column_index;
    mask         = '0;
    column_index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 1024; value++) begin
        column = 10'(value);
        if ($countones(column) == weight && column_index < 278) begin
          mask[column_index] = column[row];
          column_index++;
        end
      end
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------------

  for (genvar row = 0; row < 10; row++) begin : g_check
    localparam logic [277:0] MASK = row_mask(4'(row));
    assign check[row] = ^(data & MASK);
  end

endmodule
