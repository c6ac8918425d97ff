// ============================================================================
// wdp_packer.sv              Sector read, ECC encode and FIFO write
// ============================================================================

module wdp_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         discard_all,

  input  logic         head_valid,
  input  logic [32:0]  head,
  output logic         head_pop,

  input  logic [127:0] slot_valid,
  output logic         read_valid,
  output logic [6:0]   read_slot,
  input  logic         read_grant,
  input  logic [255:0] read_data,

  input  logic         meta_present,
  output logic         meta_pop,
  input  logic [27:0]  meta_data,
  input  logic         meta_poison,

  input  logic         fifo_write_enable,
  input  logic         fifo_full,
  output logic         fifo_write,
  output logic [305:0] fifo_data,

  output logic         idle,
  output logic [3:0]   events
);

  // --------------------------------------------------------------------------
  // Queue head fields
  // --------------------------------------------------------------------------

  logic        head_lost;
  logic        head_refused;
  logic [5:0]  head_tag;
  logic [17:0] head_fields;

  assign head_lost    = head[32];
  assign head_refused = head[31];
  assign read_slot    = head[29:23];
  assign head_tag     = head[22:17];
  assign head_fields  = {head[30], head[16:0]};

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic         c3_valid;
  logic         c3_lost;
  logic         c3_refused;
  logic [5:0]   c3_tag;
  logic [17:0]  c3_fields;

  logic         c4_valid;
  logic         c4_lost;
  logic         c4_refused;
  logic [5:0]   c4_tag;
  logic [17:0]  c4_fields;
  logic [255:0] c4_sector;
  logic [27:0]  c4_meta;
  logic         c4_poison;

  logic         c5_valid;
  logic         c5_lost;
  logic         c5_refused;
  logic         c5_mismatch;
  logic         c5_poison;
  logic [17:0]  c5_fields;
  logic [255:0] c5_sector;
  logic [21:0]  c5_meta;
  logic [9:0]   c5_partial_low;
  logic [9:0]   c5_partial_high;

  logic         c6_valid;
  logic         c6_lost;
  logic         c6_refused;
  logic         c6_mismatch;
  logic         c6_poison;
  logic [305:0] c6_entry;

  logic         started_last;

  // --------------------------------------------------------------------------
  // C2 head check
  // --------------------------------------------------------------------------

  // C3 is always empty when a start is allowed, and the read register can
  // only stall behind a full syndrome register and a full packer register.
  // Requiring one of the three free keeps C3 moving, because the macro output
  // is valid for one cycle only.
  logic start;

  assign read_valid = ~reset
                    & head_valid
                    & slot_valid[read_slot]
                    & meta_present
                    & ~started_last
                    & ~(c4_valid & c5_valid & c6_valid);
  assign start      = read_valid & read_grant;
  assign head_pop   = start;
  assign meta_pop   = start;

  always_ff @(posedge clk) begin
    if (reset) begin
      started_last <= 1'b0;
    end else begin
      started_last <= start;
    end
  end

  // --------------------------------------------------------------------------
  // C3 macro access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      c3_lost    <= head_lost | discard_all;
      c3_refused <= head_refused;
      c3_tag     <= head_tag;
      c3_fields  <= head_fields;
    end
  end

  // --------------------------------------------------------------------------
  // C4 read register
  // --------------------------------------------------------------------------

  logic c6_retire;
  logic c5_advance;
  logic c4_advance;

  assign c5_advance = ~c6_valid | c6_retire;
  assign c4_advance = ~c5_valid | c5_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      c4_valid <= 1'b0;
    end else if (c3_valid) begin
      c4_valid <= 1'b1;
    end else if (c4_advance) begin
      c4_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_lost    <= c3_lost | discard_all;
      c4_refused <= c3_refused;
      c4_tag     <= c3_tag;
      c4_fields  <= c3_fields;
      c4_sector  <= read_data;
      c4_meta    <= meta_data;
      c4_poison  <= meta_poison;
    end else begin
      c4_lost    <= c4_lost | discard_all;
    end
  end

  // --------------------------------------------------------------------------
  // C4 tag compare and partial check bits
  // --------------------------------------------------------------------------

  logic [9:0] partial_low;
  logic [9:0] partial_high;

  wdp_secded_encoder u_encoder (
    .data         ({c4_meta[21:0], c4_sector}),
    .partial_low  (partial_low),
    .partial_high (partial_high)
  );

  // --------------------------------------------------------------------------
  // C5 syndrome register
  // --------------------------------------------------------------------------

  logic c5_load;

  assign c5_load = c4_valid & c4_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      c5_valid <= 1'b0;
    end else if (c5_load) begin
      c5_valid <= 1'b1;
    end else if (c5_advance) begin
      c5_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c5_load) begin
      c5_lost         <= c4_lost | discard_all;
      c5_refused      <= c4_refused;
      c5_mismatch     <= c4_tag != c4_meta[27:22];
      c5_poison       <= c4_poison;
      c5_fields       <= c4_fields;
      c5_sector       <= c4_sector;
      c5_meta         <= c4_meta[21:0];
      c5_partial_low  <= partial_low;
      c5_partial_high <= partial_high;
    end
  end

  // --------------------------------------------------------------------------
  // C5 check bits into the packer register
  // --------------------------------------------------------------------------

  logic [9:0] code_check;
  logic       uncorrectable;
  logic       c6_load;
  logic       c6_discard;

  assign code_check    = c5_partial_low ^ c5_partial_high;
  assign uncorrectable = c5_mismatch | c5_poison;
  assign c6_load       = c5_valid & c5_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      c6_valid <= 1'b0;
    end else if (c6_load) begin
      c6_valid <= 1'b1;
    end else if (c6_retire) begin
      c6_valid <= 1'b0;
    end
  end

  // Inverting check bits 1 and 0 gives a syndrome of weight 2, which every
  // decoder of the code reports as uncorrectable.
  always_ff @(posedge clk) begin
    if (c6_load) begin
      c6_lost     <= c5_lost | discard_all;
      c6_refused  <= c5_refused;
      c6_mismatch <= c5_mismatch;
      c6_poison   <= c5_poison;
      c6_entry    <= {c5_fields,
                      code_check ^ {8'd0, uncorrectable, uncorrectable},
                      c5_meta,
                      c5_sector};
    end
  end

  // --------------------------------------------------------------------------
  // C6 FIFO write and outcome
  // --------------------------------------------------------------------------

  assign c6_discard = c6_lost | c6_refused | discard_all;
  assign fifo_write = c6_valid & ~c6_discard & fifo_write_enable & ~fifo_full;
  assign c6_retire  = fifo_write | (c6_valid & c6_discard);
  assign fifo_data  = c6_entry;

  // A half marked lost is counted as lost even when it was also refused.
  assign events[3] = c6_valid & (c6_lost | discard_all);
  assign events[2] = c6_valid & c6_refused & ~c6_lost & ~discard_all;
  assign events[1] = fifo_write & c6_poison;
  assign events[0] = fifo_write & c6_mismatch;

  assign idle = ~(head_valid | c3_valid | c4_valid | c5_valid | c6_valid);

endmodule
