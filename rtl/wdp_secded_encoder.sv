// ============================================================================
// wdp_secded_encoder.sv      Hsiao (288,278) partial check bits
// ============================================================================

module wdp_secded_encoder (
  input  logic [277:0] data,
  output logic [9:0]   partial_low,
  output logic [9:0]   partial_high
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

  // The lower half of a row holds its first half of set bits, counted from
  // data bit 0, so that no partial tree takes more than 63 inputs.
  function automatic logic [277:0] lower_half(input logic [277:0] mask);
    logic [277:0] lower;
    int           taken;
    lower = '0;
    taken = 0;
    for (int bit_index = 0; bit_index < 278; bit_index++) begin
      if (mask[bit_index] && 2 * taken < $countones(mask)) begin
        lower[bit_index] = 1'b1;
        taken++;
      end
    end
    return lower;
  endfunction

  // --------------------------------------------------------------------------
  // Partial check bits
  // --------------------------------------------------------------------------

  for (genvar row = 0; row < 10; row++) begin : g_check
    localparam logic [277:0] MASK      = row_mask(4'(row));
    localparam logic [277:0] MASK_LOW  = lower_half(MASK);
    localparam logic [277:0] MASK_HIGH = MASK & ~MASK_LOW;
    assign partial_low[row]  = ^(data & MASK_LOW);
    assign partial_high[row] = ^(data & MASK_HIGH);
  end

endmodule
