// ============================================================================
// wdp_issue_control.sv       Issue decision and dfi configuration copy
// ============================================================================

module wdp_issue_control (
  input  logic       clk,
  input  logic       reset,

  input  logic       head_valid_0,
  input  logic       head_pair_0,
  input  logic       counter_ready_0,
  input  logic       burst_idle_0,
  input  logic       head_valid_1,
  input  logic       head_pair_1,
  input  logic       counter_ready_1,
  input  logic       burst_idle_1,
  output logic       issue_0,
  output logic       issue_1,
  output logic       shared,

  input  logic       core_up,
  input  logic       apply_req,
  input  logic [8:0] apply_config,
  output logic       apply_ack,
  output logic       apply_seen,
  output logic       dfi_up,

  input  logic       fifo_matched,
  output logic       fifo_flush,
  output logic       fifo_align,
  output logic       fifo_clear,
  output logic [4:0] spacing,
  output logic [2:0] wrlat,
  output logic       efficiency
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic core_up_synced;
  logic apply_req_synced;

  wdp_sync u_core_up_sync (
    .clk (clk),
    .d   (core_up),
    .q   (core_up_synced)
  );

  wdp_sync u_apply_req_sync (
    .clk (clk),
    .d   (apply_req),
    .q   (apply_req_synced)
  );

  // The read pointers return to 0 only in a dfi reset while the core is down
  // and has no request up, which starts the pointers at power-up. The core
  // follows them while it sees the dfi side down, and its count of lost
  // entries reads the retire pointers, which no reset moves.
  always_ff @(posedge clk) begin
    fifo_clear <= reset & ~core_up_synced & ~apply_req_synced;
  end

  // --------------------------------------------------------------------------
  // Apply handshake
  // --------------------------------------------------------------------------

  // A request still high after a dfi reset is taken as a new one, because the
  // core waits for its acknowledge and the configuration is held with it. A
  // request that falls before the acknowledge ends the apply at any step, and
  // apply_seen, which falls with the acknowledge, tells the core when the
  // next request can be told from the last.
  //
  // Running, the dfi side sets its read pointers to the write pointers. Down,
  // it waits until the core's write pointers have followed its read pointers
  // and keeps them. The load step follows every pointer step, so that issue
  // stays off until the head registers show the entries at the new pointers.
  logic apply_wait;
  logic apply_load;
  logic apply_start;
  logic apply_ready;
  logic bursts_done;

  assign apply_start = apply_req_synced & ~apply_seen & ~apply_ack;
  assign bursts_done = burst_idle_0 & burst_idle_1 & ~issue_0 & ~issue_1;
  assign apply_ready = bursts_done & (dfi_up | fifo_matched);

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_seen <= 1'b0;
      apply_wait <= 1'b0;
      fifo_flush <= 1'b0;
      fifo_align <= 1'b0;
      apply_load <= 1'b0;
      apply_ack  <= 1'b0;
      dfi_up     <= 1'b0;
    end else begin
      apply_seen <= apply_req_synced;
      apply_wait <= apply_req_synced & (apply_start | (apply_wait & ~apply_ready));
      fifo_flush <= apply_req_synced & apply_wait & apply_ready & dfi_up;
      fifo_align <= apply_req_synced & apply_wait & apply_ready & ~dfi_up;
      apply_load <= fifo_flush | fifo_align;
      if (apply_load && apply_req_synced) begin
        apply_ack <= 1'b1;
        dfi_up    <= 1'b1;
      end else if (!apply_req_synced) begin
        apply_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      efficiency <= 1'b0;
      spacing    <= 5'd3;
      wrlat      <= 3'd2;
    end else if (apply_load && apply_req_synced) begin
      efficiency <= apply_config[8];
      spacing    <= apply_config[7:3];
      wrlat      <= apply_config[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------

  // Every input of the decision is a register. A sequencer that issued in
  // this cycle still shows its old head and a ready counter, so it is held
  // off here for one cycle.
  logic issue_allowed;
  logic issue_normal_0;
  logic issue_normal_1;
  logic issue_pair;

  assign issue_allowed  = dfi_up & ~apply_wait & ~fifo_flush & ~fifo_align & ~apply_load;
  assign issue_normal_0 = head_valid_0 & counter_ready_0 & ~issue_0;
  assign issue_normal_1 = head_valid_1 & counter_ready_1 & ~issue_1;
  assign issue_pair     = issue_normal_0 & issue_normal_1 & head_pair_0 & head_pair_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_0 <= 1'b0;
      issue_1 <= 1'b0;
      shared  <= 1'b0;
    end else if (efficiency) begin
      issue_0 <= issue_allowed & issue_pair;
      issue_1 <= issue_allowed & issue_pair;
      shared  <= issue_allowed & issue_pair;
    end else begin
      issue_0 <= issue_allowed & issue_normal_0;
      issue_1 <= issue_allowed & issue_normal_1;
      shared  <= 1'b0;
    end
  end

endmodule
