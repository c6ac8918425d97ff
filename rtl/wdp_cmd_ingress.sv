// ============================================================================
// wdp_cmd_ingress.sv         Command queues, mode change and status
// ============================================================================

module wdp_cmd_ingress (
  input  logic        clk,
  input  logic        reset,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready_q,

  output logic        head_valid_0,
  output logic [32:0] head_0,
  input  logic        head_pop_0,
  output logic        head_valid_1,
  output logic [32:0] head_1,
  input  logic        head_pop_1,

  output logic        discard_all,
  input  logic        packer_idle_0,
  input  logic        packer_idle_1,
  input  logic [3:0]  packer_event_0,
  input  logic [3:0]  packer_event_1,

  input  logic        fifo_empty_0,
  input  logic        fifo_empty_1,
  input  logic [3:0]  fifo_lost_0,
  input  logic [3:0]  fifo_lost_1,
  output logic        fifo_flush,
  output logic        fifo_write_enable,

  output logic        core_up,
  output logic        apply_req,
  output logic [8:0]  apply_config,
  input  logic        dfi_up,
  input  logic        apply_ack,
  input  logic        apply_seen,

  input  logic        cfg_req,
  input  logic [8:0]  cfg_config,
  output logic        cfg_ack,
  output logic        core_loaded,

  input  logic        snap_req,
  output logic        snap_ack,
  output logic [65:0] snapshot,

  output logic        efficiency,
  output logic        ingress_enable
);

  localparam logic [8:0] DEFAULT_CONFIG = {1'b0, 5'd3, 3'd2};

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic dfi_up_synced;
  logic apply_ack_synced;
  logic apply_seen_synced;
  logic cfg_req_synced;
  logic snap_req_synced;

  wdp_sync u_dfi_up_sync (
    .clk (clk),
    .d   (dfi_up),
    .q   (dfi_up_synced)
  );

  wdp_sync u_apply_ack_sync (
    .clk (clk),
    .d   (apply_ack),
    .q   (apply_ack_synced)
  );

  wdp_sync u_apply_seen_sync (
    .clk (clk),
    .d   (apply_seen),
    .q   (apply_seen_synced)
  );

  wdp_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_synced)
  );

  wdp_sync u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_synced)
  );

  // --------------------------------------------------------------------------
  // Launched reset
  // --------------------------------------------------------------------------

  // State that outlives a core reset takes the reset from this register, the
  // one flop that samples its asynchronous assertion, so that an edge that
  // meets the assertion changes all of that state or none of it.
  logic reset_launched;

  always_ff @(posedge clk) begin
    reset_launched <= reset;
  end

  // --------------------------------------------------------------------------
  // Crossing restart
  // --------------------------------------------------------------------------

  logic dfi_up_seen;
  logic discard_wait_1;
  logic discard_wait_2;
  logic follow_last;
  logic pointers_ready;
  logic running;

  always_ff @(posedge clk) begin
    if (reset) begin
      dfi_up_seen    <= 1'b0;
      discard_wait_1 <= 1'b0;
      discard_wait_2 <= 1'b0;
    end else begin
      dfi_up_seen    <= dfi_up_synced;
      discard_wait_1 <= discard_all;
      discard_wait_2 <= discard_wait_1;
    end
  end

  // While the dfi side is seen down, in a core reset too, the write pointers
  // follow the read pointers. After a fall of dfi_up they first stay still
  // for three cycles, so that the lost entries are counted from them and from
  // retire pointers that have settled.
  always_ff @(posedge clk) begin
    fifo_flush  <= ~dfi_up_synced & ~discard_all & ~discard_wait_1;
    follow_last <= fifo_flush;
  end

  // A request that finds the dfi side down waits until the write pointers
  // have followed the read pointers, since that apply keeps them.
  assign pointers_ready    = dfi_up_synced | (fifo_flush & follow_last & fifo_empty_0 & fifo_empty_1);
  assign fifo_write_enable = core_up & dfi_up_synced & ~fifo_flush;
  assign discard_all       = dfi_up_seen & ~dfi_up_synced;
  assign running           = core_up & dfi_up_synced;
  assign ingress_enable    = running;

  // --------------------------------------------------------------------------
  // Configuration copy from the register port
  // --------------------------------------------------------------------------

  // The acknowledge follows the synchronized request through a core reset,
  // so a copy that a reset meets still completes, and the register port,
  // which sends while core_loaded is low, keeps the copy current. Only a copy
  // taken out of reset loads the core.
  logic       cfg_copy;
  logic [8:0] target_config;
  logic [8:0] applied_config;

  assign cfg_copy = cfg_req_synced & ~cfg_ack;

  always_ff @(posedge clk) begin
    cfg_ack <= cfg_req_synced;
    if (cfg_copy) begin
      target_config <= cfg_config;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_loaded <= 1'b0;
    end else if (cfg_copy) begin
      core_loaded <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Mode change and apply handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_DRAIN,
    APPLY_REQUEST,
    APPLY_RELEASE
  } apply_state_t;

  apply_state_t apply_state;
  logic         change_needed;
  logic         drained;
  logic         drained_last;
  logic         command_valid;
  logic         handshake_free;
  logic         raise_restart;
  logic         raise_reconnect;
  logic         raise_change;
  logic         raise;

  assign change_needed = core_loaded & (target_config != applied_config);

  assign drained = ~command_valid
                 & ~head_valid_0
                 & ~head_valid_1
                 & packer_idle_0
                 & packer_idle_1
                 & fifo_empty_0
                 & fifo_empty_1;

  // A new request waits until the dfi side has seen the last one fall, so
  // that no acknowledge of a request that a core reset withdrew is taken.
  assign handshake_free  = ~apply_ack_synced & ~apply_seen_synced;
  assign raise_restart   = (apply_state == APPLY_IDLE) & handshake_free & ~core_up & core_loaded & pointers_ready;
  assign raise_reconnect = (apply_state == APPLY_IDLE) & handshake_free & core_up & ~dfi_up_synced & pointers_ready;
  assign raise_change    = (apply_state == APPLY_DRAIN) & dfi_up_synced & drained & drained_last;
  assign raise           = raise_restart | raise_reconnect | raise_change;

  // The applied values are held from the request until the next request,
  // through a core reset as well, since the dfi side can still copy them.
  always_ff @(posedge clk) begin
    if (raise) begin
      apply_config <= raise_reconnect ? applied_config : target_config;
    end
  end

  // The drained state must hold for two cycles, so that a half moving from
  // the last packer stage into the FIFO is never missed between the flags.
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_state    <= APPLY_IDLE;
      apply_req      <= 1'b0;
      applied_config <= DEFAULT_CONFIG;
      core_up        <= 1'b0;
      drained_last   <= 1'b0;
    end else begin
      drained_last <= drained;
      case (apply_state)
        APPLY_IDLE: begin
          if (raise) begin
            apply_state <= APPLY_REQUEST;
            apply_req   <= 1'b1;
          end else if (handshake_free && core_up && dfi_up_synced && change_needed) begin
            apply_state <= APPLY_DRAIN;
          end
        end
        APPLY_DRAIN: begin
          if (!dfi_up_synced) begin
            apply_state <= APPLY_IDLE;
          end else if (raise) begin
            apply_state <= APPLY_REQUEST;
            apply_req   <= 1'b1;
          end
        end
        APPLY_REQUEST: begin
          if (apply_ack_synced) begin
            apply_state    <= APPLY_RELEASE;
            apply_req      <= 1'b0;
            applied_config <= apply_config;
            core_up        <= 1'b1;
          end else if (discard_all) begin
            apply_state <= APPLY_IDLE;
            apply_req   <= 1'b0;
          end
        end
        default: begin
          if (!apply_ack_synced) begin
            apply_state <= APPLY_IDLE;
          end
        end
      endcase
    end
  end

  assign efficiency = applied_config[8];

  // --------------------------------------------------------------------------
  // Command input register (C0)
  // --------------------------------------------------------------------------

  logic        command_accept;
  logic [31:0] command;

  assign command_accept = cmd_valid & cmd_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= command_accept;
    end
  end

  // The command word is loaded in every cycle and qualified by command_valid,
  // which keeps cmd_valid off the enables of 32 flops.
  always_ff @(posedge clk) begin
    command <= cmd_data;
  end

  // --------------------------------------------------------------------------
  // Sub-channel split and refusal (C1)
  // --------------------------------------------------------------------------

  // Every half written or waiting while the dfi side is seen down is marked
  // lost, so both halves of a pair are discarded alike.
  logic        lost_mark;
  logic [1:0]  push;
  logic [1:0]  head_pop;
  logic [32:0] push_entry;

  assign lost_mark  = ~dfi_up_synced;
  assign push[0]    = command_valid & (command[31] | ~command[30]);
  assign push[1]    = command_valid & (command[31] | command[30]);
  assign head_pop   = {head_pop_1, head_pop_0};
  assign push_entry = {lost_mark, efficiency & ~command[31], command[31], command[29:0]};

  // --------------------------------------------------------------------------
  // Command queues
  // --------------------------------------------------------------------------

  logic [3:0]  queue_valid [2];
  logic [32:0] queue_entry [2][4];

  for (genvar s = 0; s < 2; s++) begin : gen_queue
    logic [3:0]  shifted_valid;
    logic [3:0]  first_free;
    logic [32:0] shifted_entry [4];

    assign shifted_valid = head_pop[s] ? {1'b0, queue_valid[s][3:1]} : queue_valid[s];
    assign first_free    = ~shifted_valid & {shifted_valid[2:0], 1'b1};

    for (genvar i = 0; i < 4; i++) begin : gen_entry
      assign shifted_entry[i] = head_pop[s] ? queue_entry[s][(i + 1) % 4] : queue_entry[s][i];

      always_ff @(posedge clk) begin
        if (shifted_valid[i]) begin
          queue_entry[s][i] <= {shifted_entry[i][32] | lost_mark, shifted_entry[i][31:0]};
        end else if (push[s] && first_free[i]) begin
          queue_entry[s][i] <= push_entry;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid[s] <= '0;
      end else begin
        queue_valid[s] <= shifted_valid | (push[s] ? first_free : 4'b0000);
      end
    end
  end

  assign head_valid_0  = queue_valid[0][0];
  assign head_valid_1  = queue_valid[1][0];
  assign head_0        = {queue_entry[0][0][32] | lost_mark, queue_entry[0][0][31:0]};
  assign head_1        = {queue_entry[1][0][32] | lost_mark, queue_entry[1][0][31:0]};

  // --------------------------------------------------------------------------
  // Command ready
  // --------------------------------------------------------------------------

  // Two entries are kept free counting the one in C0, because a command
  // accepted in the cycle that this register is computed lands two cycles on.
  logic space_0;
  logic space_1;

  assign space_0 = ~queue_valid[0][2] & ~(queue_valid[0][1] & push[0]);
  assign space_1 = ~queue_valid[1][2] & ~(queue_valid[1][1] & push[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready_q <= 1'b0;
    end else begin
      cmd_ready_q <= running
                   & (apply_state == APPLY_IDLE)
                   & ~change_needed
                   & space_0
                   & space_1;
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic [15:0] mismatch_count;
  logic [15:0] poison_count;
  logic [15:0] refused_count;
  logic [15:0] lost_count;
  logic [1:0]  mismatch_step;
  logic [1:0]  poison_step;
  logic [1:0]  refused_step;
  logic [4:0]  flushed_entries;
  logic [4:0]  lost_step;

  assign mismatch_step   = 2'(packer_event_0[0]) + 2'(packer_event_1[0]);
  assign poison_step     = 2'(packer_event_0[1]) + 2'(packer_event_1[1]);
  assign refused_step    = 2'(packer_event_0[2]) + 2'(packer_event_1[2]);
  assign flushed_entries = discard_wait_2 ? (5'(fifo_lost_0) + 5'(fifo_lost_1)) : 5'd0;
  assign lost_step       = flushed_entries + 5'(packer_event_0[3]) + 5'(packer_event_1[3]);

  // Each count lags its events by one cycle, so that the increments are
  // summed in a cycle of their own ahead of the 16-bit adders.
  logic [1:0] mismatch_step_q;
  logic [1:0] poison_step_q;
  logic [1:0] refused_step_q;
  logic [4:0] lost_step_q;

  // Each count stops at 0xFFFF. The adders are one bit wider, and their
  // carry out selects the full count.
  logic [16:0] mismatch_sum;
  logic [16:0] poison_sum;
  logic [16:0] refused_sum;
  logic [16:0] lost_sum;

  assign mismatch_sum = {1'b0, mismatch_count} + 17'(mismatch_step_q);
  assign poison_sum   = {1'b0, poison_count}   + 17'(poison_step_q);
  assign refused_sum  = {1'b0, refused_count}  + 17'(refused_step_q);
  assign lost_sum     = {1'b0, lost_count}     + 17'(lost_step_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch_step_q <= '0;
      poison_step_q   <= '0;
      refused_step_q  <= '0;
      lost_step_q     <= '0;
      mismatch_count  <= '0;
      poison_count    <= '0;
      refused_count   <= '0;
      lost_count      <= '0;
    end else begin
      mismatch_step_q <= mismatch_step;
      poison_step_q   <= poison_step;
      refused_step_q  <= refused_step;
      lost_step_q     <= lost_step;
      mismatch_count  <= mismatch_sum[16] ? 16'hFFFF : mismatch_sum[15:0];
      poison_count    <= poison_sum[16]   ? 16'hFFFF : poison_sum[15:0];
      refused_count   <= refused_sum[16]  ? 16'hFFFF : refused_sum[15:0];
      lost_count      <= lost_sum[16]     ? 16'hFFFF : lost_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot to the register port
  // --------------------------------------------------------------------------

  // The snapshot is held through a core reset, and the acknowledge can only
  // fall there, so the register port shows the last snapshot from before the
  // reset until the first refresh after it.
  logic snap_take;

  assign snap_take = snap_req_synced & ~snap_ack & ~reset_launched;

  always_ff @(posedge clk) begin
    snap_ack <= snap_req_synced & (snap_ack | ~reset_launched);
    if (snap_take) begin
      snapshot <= {running, efficiency, mismatch_count, poison_count, refused_count, lost_count};
    end
  end

endmodule
