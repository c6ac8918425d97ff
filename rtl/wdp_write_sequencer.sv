// ============================================================================
// wdp_write_sequencer.sv     DFI write command and data sequencer
// ============================================================================

module wdp_write_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         is_secondary,

  input  logic [4:0]   spacing,
  input  logic [2:0]   wrlat,

  input  logic         fifo_valid,
  input  logic [305:0] fifo_data,
  output logic         fifo_pop,

  output logic         head_valid,
  output logic         head_pair,
  output logic         counter_ready,
  input  logic         issue,
  input  logic         shared,
  output logic         burst_idle,
  output logic         burst_retire,

  output logic [55:0]  dfi_address,
  output logic [7:0]   dfi_cs,
  output logic [95:0]  dfi_wrdata,
  output logic [7:0]   dfi_wrdata_en
);

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  logic [3:0] head_bank;
  logic [5:0] head_column;
  logic       head_auto_precharge;
  logic [5:0] head_gap;

  assign fifo_pop = issue;

  // The head follows the FIFO every cycle, so it shows the next entry in the
  // second cycle after a pop. The counter is never ready before then.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid) begin
      head_pair           <= fifo_data[305];
      head_bank           <= fifo_data[304:301];
      head_column         <= fifo_data[300:295];
      head_auto_precharge <= fifo_data[294];
      head_gap            <= fifo_data[293:288];
    end
  end

  // --------------------------------------------------------------------------
  // Interval counter
  // --------------------------------------------------------------------------

  // The interval after a command is the larger of the burst spacing and that
  // command's gap. Ready rises for the decision cycle before the interval
  // ends, because the issue control registers its decision.
  logic [5:0] interval;
  logic [5:0] interval_count;

  assign interval = (head_gap > {1'b0, spacing}) ? head_gap : {1'b0, spacing};

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_ready  <= 1'b1;
      interval_count <= 6'd0;
    end else if (issue) begin
      counter_ready  <= 1'b0;
      interval_count <= interval - 6'd2;
    end else if (!counter_ready) begin
      counter_ready  <= interval_count <= 6'd1;
      interval_count <= interval_count - 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Command phases
  // --------------------------------------------------------------------------

  logic [1:0] opcode;
  logic       command_out;

  assign opcode      = shared ? 2'b11 : 2'b10;
  assign command_out = issue & ~(shared & is_secondary);

  always_ff @(posedge clk) begin
    if (command_out && !reset) begin
      dfi_cs      <= 8'b0000_0011;
      dfi_address <= {42'd0,
                      1'b0, head_column,
                      opcode, head_auto_precharge, head_bank};
    end else begin
      dfi_cs      <= 8'd0;
      dfi_address <= 56'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Burst registers
  // --------------------------------------------------------------------------

  // Each register waits wrlat - 1 cycles after its copy and then feeds the
  // output register for three cycles, one 96-bit group of beats a cycle.
  logic [287:0] burst_data  [2];
  logic [1:0]   burst_busy;
  logic [2:0]   burst_delay [2];
  logic [1:0]   burst_group [2];
  logic [1:0]   burst_emit;
  logic         burst_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_select <= 1'b0;
    end else if (issue) begin
      burst_select <= ~burst_select;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_burst
    logic copy;

    assign copy              = issue & (burst_select == 1'(index));
    assign burst_emit[index] = burst_busy[index] & (burst_delay[index] == 3'd0);

    always_ff @(posedge clk) begin
      if (copy) begin
        burst_data[index] <= fifo_data[287:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        burst_busy[index]  <= 1'b0;
        burst_delay[index] <= 3'd0;
        burst_group[index] <= 2'd0;
      end else if (copy) begin
        burst_busy[index]  <= 1'b1;
        burst_delay[index] <= wrlat - 3'd1;
        burst_group[index] <= 2'd0;
      end else if (burst_busy[index]) begin
        if (burst_delay[index] != 3'd0) begin
          burst_delay[index] <= burst_delay[index] - 3'd1;
        end else begin
          burst_busy[index]  <= burst_group[index] != 2'd2;
          burst_group[index] <= burst_group[index] + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst retire
  // --------------------------------------------------------------------------

  // A burst is whole once its last data cycle has left the pins with the
  // dfi reset still high, one edge after the output register took it. The
  // FIFO's retire pointer steps one edge later, from a register of its own.
  logic last_group;
  logic last_on_pins;

  assign last_group = (burst_emit[0] & (burst_group[0] == 2'd2))
                    | (burst_emit[1] & (burst_group[1] == 2'd2));

  always_ff @(posedge clk) begin
    if (reset) begin
      last_on_pins <= 1'b0;
      burst_retire <= 1'b0;
    end else begin
      last_on_pins <= last_group;
      burst_retire <= last_on_pins;
    end
  end

  assign burst_idle = ~|burst_busy & ~last_on_pins & ~burst_retire;

  // --------------------------------------------------------------------------
  // Write data output
  // --------------------------------------------------------------------------

  logic [287:0] emit_burst;
  logic [1:0]   emit_group;
  logic [95:0]  emit_data;

  assign emit_burst = burst_emit[1] ? burst_data[1]  : burst_data[0];
  assign emit_group = burst_emit[1] ? burst_group[1] : burst_group[0];

  always_comb begin
    case (emit_group)
      2'd1:    emit_data = emit_burst[191:96];
      2'd2:    emit_data = emit_burst[287:192];
      default: emit_data = emit_burst[95:0];
    endcase
  end

  // Outputs stop at the first edge of a dfi reset, including a burst that
  // was still being sent.
  always_ff @(posedge clk) begin
    if (|burst_emit && !reset) begin
      dfi_wrdata_en <= 8'hFF;
      dfi_wrdata    <= emit_data;
    end else begin
      dfi_wrdata_en <= 8'h00;
      dfi_wrdata    <= 96'd0;
    end
  end

endmodule
