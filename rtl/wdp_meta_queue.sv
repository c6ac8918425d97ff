// ============================================================================
// wdp_meta_queue.sv          Metadata queues of both sub-channels
// ============================================================================

module wdp_meta_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,

  input  logic        meta_valid,
  input  logic [29:0] meta_data,
  output logic        meta_ready_q,

  output logic        meta_present_0,
  input  logic        pop_0,
  output logic [27:0] pop_data_0,
  output logic        pop_poison_0,

  output logic        meta_present_1,
  input  logic        pop_1,
  output logic [27:0] pop_data_1,
  output logic        pop_poison_1
);

  // --------------------------------------------------------------------------
  // Input and skid registers
  // --------------------------------------------------------------------------

  logic        meta_accept;
  logic        input_valid;
  logic [29:0] input_data;
  logic        input_load;
  logic        input_drain;
  logic        skid_valid;
  logic [29:0] skid_data;
  logic        skid_valid_next;

  assign meta_accept     = meta_valid & meta_ready_q;
  assign input_load      = ~input_valid | input_drain;
  assign skid_valid_next = input_valid & ~input_drain & (skid_valid | meta_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid  <= 1'b0;
      skid_valid   <= 1'b0;
      meta_ready_q <= 1'b0;
    end else begin
      if (input_load) begin
        input_valid <= skid_valid | meta_accept;
      end
      skid_valid   <= skid_valid_next;
      meta_ready_q <= enable & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_data <= skid_valid ? skid_data : meta_data;
    end
    if (!skid_valid) begin
      skid_data <= meta_data;
    end
  end

  // --------------------------------------------------------------------------
  // Queue pointers and poison flags
  // --------------------------------------------------------------------------

  logic [1:0]   pop;
  logic [1:0]   push;
  logic [6:0]   write_pointer [2];
  logic [6:0]   read_pointer  [2];
  logic [7:0]   entry_count   [2];
  logic [7:0]   count_next    [2];
  logic [127:0] poison        [2];
  logic [1:0]   pop_macro;
  logic [1:0]   pop_poison;

  assign pop = {pop_1, pop_0};

  for (genvar s = 0; s < 2; s++) begin : gen_queue
    // A pop takes the macro first, and a push to the same macro waits a cycle
    assign push[s] = input_valid
                   & (input_data[28] == s)
                   & ~entry_count[s][7]
                   & ~(pop[s] & (read_pointer[s][0] == write_pointer[s][0]));

    assign count_next[s] = entry_count[s] + 8'(push[s]) - 8'(pop[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[s] <= '0;
        read_pointer[s]  <= '0;
        entry_count[s]   <= '0;
        pop_macro[s]     <= 1'b0;
        pop_poison[s]    <= 1'b0;
      end else begin
        entry_count[s] <= count_next[s];
        if (push[s]) begin
          write_pointer[s] <= write_pointer[s] + 7'd1;
        end
        if (pop[s]) begin
          read_pointer[s] <= read_pointer[s] + 7'd1;
          pop_macro[s]    <= read_pointer[s][0];
          pop_poison[s]   <= poison[s][read_pointer[s]];
        end
      end
    end

    // The flag is written while the push waits as well, so that its enable
    // does not depend on the pop. The entry is free until the push lands.
    always_ff @(posedge clk) begin
      if (input_valid && input_data[28] == s && !entry_count[s][7]) begin
        poison[s][write_pointer[s]] <= input_data[29];
      end
    end
  end

  assign input_drain = push[0] | push[1];

  // --------------------------------------------------------------------------
  // Metadata present
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_present_0 <= 1'b0;
      meta_present_1 <= 1'b0;
    end else begin
      meta_present_0 <= (count_next[0] != '0);
      meta_present_1 <= (count_next[1] != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Metadata macros
  // --------------------------------------------------------------------------

  logic        macro_ce    [2][2];
  logic        macro_we    [2][2];
  logic [5:0]  macro_addr  [2][2];
  logic [27:0] macro_rdata [2][2];

  for (genvar s = 0; s < 2; s++) begin : gen_macro_control
    for (genvar m = 0; m < 2; m++) begin : gen_macro
      logic pop_hit;
      logic push_hit;

      assign pop_hit  = pop[s] & (read_pointer[s][0] == m);
      assign push_hit = push[s] & (write_pointer[s][0] == m);

      assign macro_ce[s][m]   = pop_hit | push_hit;
      assign macro_we[s][m]   = ~pop_hit;
      assign macro_addr[s][m] = pop_hit ? read_pointer[s][6:1] : write_pointer[s][6:1];
    end
  end

  wdp_sram_64x28 u_sram_0_0 (
    .clk   (clk),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0][0]),
    .wdata (input_data[27:0]),
    .rdata (macro_rdata[0][0])
  );

  wdp_sram_64x28 u_sram_0_1 (
    .clk   (clk),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0][1]),
    .wdata (input_data[27:0]),
    .rdata (macro_rdata[0][1])
  );

  wdp_sram_64x28 u_sram_1_0 (
    .clk   (clk),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1][0]),
    .wdata (input_data[27:0]),
    .rdata (macro_rdata[1][0])
  );

  wdp_sram_64x28 u_sram_1_1 (
    .clk   (clk),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1][1]),
    .wdata (input_data[27:0]),
    .rdata (macro_rdata[1][1])
  );

  // --------------------------------------------------------------------------
  // Pop data
  // --------------------------------------------------------------------------

  assign pop_data_0   = pop_macro[0] ? macro_rdata[0][1] : macro_rdata[0][0];
  assign pop_data_1   = pop_macro[1] ? macro_rdata[1][1] : macro_rdata[1][0];
  assign pop_poison_0 = pop_poison[0];
  assign pop_poison_1 = pop_poison[1];

endmodule
