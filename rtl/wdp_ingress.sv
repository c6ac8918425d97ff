// ============================================================================
// wdp_ingress.sv             Sector ingress and staging buffers
// ============================================================================

module wdp_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,

  input  logic         sec_valid,
  input  logic [7:0]   sec_index,
  input  logic [255:0] sec_data,
  output logic         sec_ready_q,

  output logic [127:0] slot_valid_0,
  input  logic         read_valid_0,
  input  logic [6:0]   read_slot_0,
  output logic         read_grant_0,
  output logic [255:0] read_data_0,

  output logic [127:0] slot_valid_1,
  input  logic         read_valid_1,
  input  logic [6:0]   read_slot_1,
  output logic         read_grant_1,
  output logic [255:0] read_data_1
);

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  // Every sector enters the skid register first, with its index predecoded
  // into a slot group and a slot within the group, so the sec_index pins
  // drive a decoder and flops only.
  logic         sector_accept;
  logic         skid_valid;
  logic [7:0]   skid_index;
  logic [15:0]  skid_group;
  logic [15:0]  skid_member;
  logic [255:0] skid_data;
  logic         skid_valid_next;

  logic         input_valid;
  logic [7:0]   input_index;
  logic [255:0] input_data;
  logic         input_load;
  logic         input_drain;
  logic         input_valid_next;
  logic         slot_busy;
  logic         slot_busy_next;
  logic [3:0]   write_block;
  logic [3:0]   read_conflict;
  logic         same_macro;
  logic         block_next;

  assign sector_accept   = sec_valid & sec_ready_q;
  assign skid_valid_next = sector_accept | (skid_valid & ~input_load);

  // The skid register takes the pins in every cycle with sec_ready high,
  // when it is empty or moving on, to keep sec_valid off its load enables.
  always_ff @(posedge clk) begin
    if (sec_ready_q) begin
      skid_index  <= sec_index;
      skid_group  <= 16'(1) << sec_index[7:4];
      skid_member <= 16'(1) << sec_index[3:0];
      skid_data   <= sec_data;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // Drain when the slot is free and the macro takes a write
  assign input_drain      = input_valid & ~slot_busy & ~write_block[{input_index[7], input_index[0]}];
  assign input_load       = ~input_valid | input_drain;
  assign input_valid_next = skid_valid | (input_valid & ~input_drain);

  always_ff @(posedge clk) begin
    if (input_load && skid_valid) begin
      input_index <= skid_index;
      input_data  <= skid_data;
    end
  end

  // sec_ready is registered, so it is taken from the next state of the slot
  // lookup and of the macro arbitration. It is low in a cycle in which a
  // sector waits in the input register with the skid register full behind it.
  // A macro blocks the next sector only after a drain to it met a new read
  // and a full buffer, so that case stands for write_block one cycle ahead
  // and keeps the grant out of this path.
  assign same_macro = {skid_index[7], skid_index[0]} == {input_index[7], input_index[0]};
  assign block_next = input_drain & same_macro & read_conflict[{input_index[7], input_index[0]}];

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid  <= 1'b0;
      input_valid <= 1'b0;
      slot_busy   <= 1'b0;
      sec_ready_q <= 1'b0;
    end else begin
      skid_valid  <= skid_valid_next;
      input_valid <= input_valid_next;
      slot_busy   <= slot_busy_next;
      sec_ready_q <= enable & ~(skid_valid_next & input_valid_next & (slot_busy_next | block_next));
    end
  end

  // --------------------------------------------------------------------------
  // Slot valid table
  // --------------------------------------------------------------------------

  logic [127:0] slot_valid [2];
  logic [6:0]   read_slot [2];
  logic [1:0]   read_valid;
  logic [1:0]   read_grant;

  assign read_slot  = '{read_slot_0, read_slot_1};
  assign read_valid = {read_valid_1, read_valid_0};

  // A slot is set when its sector enters the macro or the write buffer, and
  // cleared at the edge that reads it.
  for (genvar s = 0; s < 2; s++) begin : gen_slot_table
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[s] <= '0;
      end else begin
        if (input_drain && input_index[7] == s) begin
          slot_valid[s][input_index[6:0]] <= 1'b1;
        end
        if (read_grant[s]) begin
          slot_valid[s][read_slot[s]] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot lookup
  // --------------------------------------------------------------------------

  // The skid sector is looked up in the cycle before it reaches the input
  // register. The table changes at the edge between, so a slot set by the
  // sector draining then, or freed by a read granted then, is taken from
  // those events instead. A waiting sector only sees its slot freed.
  logic [255:0] slot_table;
  logic [15:0]  group_busy;
  logic         skid_busy;
  logic [1:0]   freed_skid;
  logic [1:0]   freed_input;
  logic         set_skid;

  assign slot_table = {slot_valid[1], slot_valid[0]};

  for (genvar g = 0; g < 16; g++) begin : gen_group
    assign group_busy[g] = |(slot_table[16 * g +: 16] & skid_member);
  end

  assign skid_busy = |(group_busy & skid_group);

  for (genvar s = 0; s < 2; s++) begin : gen_freed
    assign freed_skid[s]  = read_grant[s] & (read_slot[s] == skid_index[6:0]);
    assign freed_input[s] = read_grant[s] & (read_slot[s] == input_index[6:0]);
  end

  assign set_skid       = input_drain & (input_index == skid_index);
  assign slot_busy_next = input_load ? skid_valid & ((skid_busy & ~freed_skid[skid_index[7]]) | set_skid)
                                     : slot_busy & ~freed_input[input_index[7]];

  assign slot_valid_0 = slot_valid[0];
  assign slot_valid_1 = slot_valid[1];

  // --------------------------------------------------------------------------
  // Macro arbitration and write buffers
  // --------------------------------------------------------------------------

  logic         macro_ce    [2][2];
  logic         macro_we    [2][2];
  logic [5:0]   macro_addr  [2][2];
  logic [255:0] macro_wdata [2][2];
  logic [255:0] macro_rdata [2][2];
  logic         macro_grant [2][2];

  for (genvar s = 0; s < 2; s++) begin : gen_subchannel
    for (genvar m = 0; m < 2; m++) begin : gen_macro
      logic         read_request;
      logic         new_write;
      logic         row_hit;
      logic         read_waited;
      logic         buffer_valid;
      logic [5:0]   buffer_row;
      logic [255:0] buffer_data;
      logic         buffer_drain;
      logic         buffer_load;
      logic         direct_write;

      assign read_request = read_valid[s] & (read_slot[s][0] == m);
      assign new_write    = input_drain & (input_index[7] == s) & (input_index[0] == m);
      assign row_hit      = buffer_valid & (buffer_row == read_slot[s][6:1]);

      // A full buffer with a new sector, or a buffer that holds the row being
      // read, takes the macro and the read waits. A read waits one cycle at
      // most: in the next cycle it takes the macro, and a sector for this
      // macro is held in the input register, because the buffer is full.
      assign macro_grant[s][m] = read_request & (read_waited | (~row_hit & ~(buffer_valid & new_write)));
      assign buffer_drain      = buffer_valid & ~macro_grant[s][m];
      assign direct_write      = new_write & ~buffer_valid & ~read_request;
      assign buffer_load       = new_write & (buffer_valid | read_request);

      assign write_block[{s[0], m[0]}]   = buffer_valid & read_waited;
      assign read_conflict[{s[0], m[0]}] = read_request & ~read_waited & buffer_valid;

      always_ff @(posedge clk) begin
        if (reset) begin
          buffer_valid <= 1'b0;
          read_waited  <= 1'b0;
        end else begin
          buffer_valid <= buffer_load | (buffer_valid & ~buffer_drain);
          read_waited  <= read_request & ~macro_grant[s][m];
        end
      end

      // The data register loads every sector for this macro, whether or not
      // the buffer keeps it, so its enable does not wait for the read request.
      always_ff @(posedge clk) begin
        if (new_write) begin
          buffer_row  <= input_index[6:1];
          buffer_data <= input_data;
        end
      end

      assign macro_ce[s][m]    = macro_grant[s][m] | buffer_drain | direct_write;
      assign macro_we[s][m]    = ~macro_grant[s][m];
      assign macro_addr[s][m]  = macro_grant[s][m] ? read_slot[s][6:1]
                               : buffer_valid      ? buffer_row
                               :                     input_index[6:1];
      assign macro_wdata[s][m] = buffer_valid ? buffer_data : input_data;
    end

    assign read_grant[s] = macro_grant[s][0] | macro_grant[s][1];
  end

  assign read_grant_0 = read_grant[0];
  assign read_grant_1 = read_grant[1];

  // --------------------------------------------------------------------------
  // Staging macros
  // --------------------------------------------------------------------------

  wdp_sram_64x256 u_sram_0_0 (
    .clk   (clk),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0][0]),
    .wdata (macro_wdata[0][0]),
    .rdata (macro_rdata[0][0])
  );

  wdp_sram_64x256 u_sram_0_1 (
    .clk   (clk),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0][1]),
    .wdata (macro_wdata[0][1]),
    .rdata (macro_rdata[0][1])
  );

  wdp_sram_64x256 u_sram_1_0 (
    .clk   (clk),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1][0]),
    .wdata (macro_wdata[1][0]),
    .rdata (macro_rdata[1][0])
  );

  wdp_sram_64x256 u_sram_1_1 (
    .clk   (clk),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1][1]),
    .wdata (macro_wdata[1][1]),
    .rdata (macro_rdata[1][1])
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The macro holds its read data until its next read, so only the macro
  // select is registered.
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_macro <= '0;
    end else begin
      if (read_grant[0]) begin
        read_macro[0] <= read_slot_0[0];
      end
      if (read_grant[1]) begin
        read_macro[1] <= read_slot_1[0];
      end
    end
  end

  assign read_data_0 = read_macro[0] ? macro_rdata[0][1] : macro_rdata[0][0];
  assign read_data_1 = read_macro[1] ? macro_rdata[1][1] : macro_rdata[1][0];

endmodule
