// ============================================================================
// cdc_fifo_write_reset.sv    Release 3.0 crossing FIFO, write side takes reset
// ============================================================================

module wdp_cdc_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 306
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_clear,
  input  logic             write_flush,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_empty,
  output logic [2:0]       write_used,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_clear,
  input  logic             read_flush,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  // --------------------------------------------------------------------------
  // Pointer code
  // --------------------------------------------------------------------------

  // A pointer counts 0 to 2 x DEPTH - 1 and crosses as the reflected Gray
  // code of index + 8 - DEPTH. That window sits symmetric about the middle of
  // the 4-bit code, so the wrap from the last code to the first changes one
  // bit like every other step.
  localparam int          CODES  = 2 * DEPTH;
  localparam logic [4:0]  OFFSET = 5'(8 - DEPTH);

  function automatic logic [3:0] gray_of(input logic [3:0] index);
    logic [3:0] binary;
    binary = 4'(5'(index) + OFFSET);
    return binary ^ (binary >> 1);
  endfunction

  // Codes outside the window decode to an index of CODES or more.
  function automatic logic [4:0] index_of(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return 5'(binary) - OFFSET;
  endfunction

  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (32'(index) == CODES - 1) ? 4'd0 : index + 4'd1;
  endfunction

  function automatic logic [3:0] full_index(input logic [3:0] index);
    return (32'(index) >= DEPTH) ? index - 4'(DEPTH) : index + 4'(DEPTH);
  endfunction

  function automatic logic [DEPTH-1:0] select_of(input logic [3:0] index);
    logic [3:0] entry;
    entry = (32'(index) >= DEPTH) ? index - 4'(DEPTH) : index;
    return DEPTH'(1) << entry;
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select);
    return {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  // --------------------------------------------------------------------------
  // Storage and pointers
  // --------------------------------------------------------------------------

  // Each side keeps a one-hot entry select beside its pointer, so that the
  // storage enables and the read multiplexer need no decoder.
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  logic [3:0] write_index;
  logic [3:0] write_gray;
  logic [3:0] full_gray;
  logic [3:0] read_gray_synced;
  logic [4:0] read_index_synced;
  logic [5:0] used_count;
  logic       write_accept;

  logic [3:0] read_index;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] write_index_synced;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  wdp_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_index_synced = index_of(read_gray_synced);

  always_comb begin
    used_count = 6'(write_index) - 6'(read_index_synced);
    if (used_count[5]) begin
      used_count = used_count + 6'(CODES);
    end
  end

  // Full compares the synchronized code with a code kept DEPTH steps ahead,
  // because the subtraction is too slow in front of the storage enables.
  assign write_full   = read_gray_synced == full_gray;
  assign write_empty  = read_gray_synced == write_gray;
  assign write_used   = (used_count >= 6'(DEPTH)) ? 3'(DEPTH) : used_count[2:0];
  assign write_accept = write_enable & ~write_full & ~write_reset;

  // The pointer has no reset of its own. A core reset holds it, and the
  // crossing control clears it only while the dfi side is down as well.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_index  <= 4'd0;
      write_gray   <= gray_of(4'd0);
      full_gray    <= gray_of(full_index(4'd0));
      write_select <= DEPTH'(1);
    end else if (write_flush) begin
      write_index  <= read_index_synced[3:0];
      write_gray   <= read_gray_synced;
      full_gray    <= gray_of(full_index(read_index_synced[3:0]));
      write_select <= select_of(read_index_synced[3:0]);
    end else if (write_accept) begin
      write_index  <= next_index(write_index);
      write_gray   <= gray_of(next_index(write_index));
      full_gray    <= gray_of(full_index(next_index(write_index)));
      write_select <= rotate(write_select);
    end
  end

  // Each entry has its own clock gate, because an entry takes a new word in
  // about one core cycle of 17 and its enable arrives too late for synthesis
  // to infer one. The test enable is tied here and joins scan_en at scan
  // insertion.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] storage;

    assign entry_write = write_accept & write_select[entry] & ~write_clear & ~write_flush;

    wdp_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (1'b0),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage <= write_data;
    end

    assign entry_data[entry] = storage;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  wdp_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign write_index_synced = 4'(index_of(write_gray_synced));
  assign read_valid         = read_gray != write_gray_synced;

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (entry_data[entry] & {WIDTH{read_select[entry]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_index  <= 4'd0;
      read_gray   <= gray_of(4'd0);
      read_select <= DEPTH'(1);
    end else if (read_flush) begin
      read_index  <= write_index_synced;
      read_gray   <= write_gray_synced;
      read_select <= select_of(write_index_synced);
    end else if (read_pop && read_valid && !read_reset) begin
      read_index  <= next_index(read_index);
      read_gray   <= gray_of(next_index(read_index));
      read_select <= rotate(read_select);
    end
  end

endmodule
