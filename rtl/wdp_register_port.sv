// ============================================================================
// wdp_register_port.sv       Register file and configuration crossings
// ============================================================================

module wdp_register_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // Reserved write data bits are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack_q,
  output logic [31:0] reg_rdata,

  output logic        cfg_req,
  output logic [8:0]  cfg_config,
  input  logic        cfg_ack,
  input  logic        core_loaded,

  output logic        snap_req,
  input  logic        snap_ack,
  input  logic [65:0] snapshot
);

  // ==========================================================================
  // Addresses and defaults
  // ==========================================================================

  localparam logic [7:0] ADDR_CONTROL      = 8'h00;
  localparam logic [7:0] ADDR_TIMING       = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_TAG_MISMATCH = 8'h0C;
  localparam logic [7:0] ADDR_POISON       = 8'h10;
  localparam logic [7:0] ADDR_REFUSED      = 8'h14;
  localparam logic [7:0] ADDR_LOST         = 8'h18;

  localparam logic [4:0] SPACING_MIN     = 5'd3;
  localparam logic [2:0] WRLAT_MIN       = 3'd1;
  localparam logic [2:0] WRLAT_MAX       = 3'd4;
  localparam logic [2:0] WRLAT_DEFAULT   = 3'd2;

  // ==========================================================================
  // Synchronizers from the core domain
  // ==========================================================================

  logic cfg_ack_sync;
  logic core_loaded_sync;
  logic snap_ack_sync;

  wdp_sync #(.WIDTH(1)) u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  wdp_sync #(.WIDTH(1)) u_core_loaded_sync (
    .clk (clk),
    .d   (core_loaded),
    .q   (core_loaded_sync)
  );

  wdp_sync #(.WIDTH(1)) u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================

  logic access;
  logic write_control;
  logic write_timing;

  assign access        = reg_req & ~reg_ack_q;
  assign write_control = access & reg_write & (reg_addr == ADDR_CONTROL);
  assign write_timing  = access & reg_write & (reg_addr == ADDR_TIMING);

  always_ff @(posedge clk) begin
    if (reset)
      reg_ack_q <= 1'b0;
    else
      reg_ack_q <= access;
  end

  // ==========================================================================
  // CONTROL and TIMING
  // ==========================================================================

  logic       efficiency;
  logic [4:0] spacing;
  logic [2:0] wrlat;
  logic [4:0] spacing_written;
  logic [2:0] wrlat_written;
  logic       efficiency_next;
  logic [4:0] spacing_next;
  logic [2:0] wrlat_next;

  // Stored value saturation
  always_comb begin
    spacing_written = reg_wdata[4:0];
    if (reg_wdata[4:0] < SPACING_MIN)
      spacing_written = SPACING_MIN;

    wrlat_written = reg_wdata[10:8];
    if (reg_wdata[10:8] < WRLAT_MIN)
      wrlat_written = WRLAT_MIN;
    else if (reg_wdata[10:8] > WRLAT_MAX)
      wrlat_written = WRLAT_MAX;
  end

  assign efficiency_next = write_control ? reg_wdata[0]    : efficiency;
  assign spacing_next    = write_timing  ? spacing_written : spacing;
  assign wrlat_next      = write_timing  ? wrlat_written   : wrlat;

  always_ff @(posedge clk) begin
    if (reset) begin
      efficiency <= 1'b0;
      spacing    <= SPACING_MIN;
      wrlat      <= WRLAT_DEFAULT;
    end else begin
      efficiency <= efficiency_next;
      spacing    <= spacing_next;
      wrlat      <= wrlat_next;
    end
  end

  // ==========================================================================
  // Configuration handshake
  // ==========================================================================

  // A send starts only once the acknowledge of the previous one has fallen.
  // The core_loaded request is taken only between handshakes, because
  // core_loaded_sync can trail cfg_ack_sync by a cycle after a copy. A send
  // carries a write taken at its own edge.
  logic send_pending;
  logic send_wanted;
  logic send_start;
  logic update_busy;

  assign send_wanted = send_pending | ~core_loaded_sync;
  assign send_start  = send_wanted & ~cfg_req & ~cfg_ack_sync;
  assign update_busy = send_wanted | cfg_req | cfg_ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_pending <= 1'b0;
      cfg_req      <= 1'b0;
    end else begin
      if (send_start)
        send_pending <= 1'b0;
      else if (write_control || write_timing)
        send_pending <= 1'b1;

      if (send_start)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;
    end
  end

  // The values sent are held until the next send, through a cfg reset as
  // well, since the core can still copy them.
  always_ff @(posedge clk) begin
    if (send_start)
      cfg_config <= {efficiency_next, spacing_next, wrlat_next};
  end

  // ==========================================================================
  // Status snapshot handshake
  // ==========================================================================

  // The request runs continuously. The core holds the snapshot while its
  // acknowledge is high, so it is copied in the one cycle where the
  // synchronized acknowledge is seen high and the request is still up.
  logic        running;
  logic        efficiency_applied;
  logic [15:0] mismatch_count;
  logic [15:0] poison_count;
  logic [15:0] refused_count;
  logic [15:0] lost_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_req           <= 1'b0;
      running            <= 1'b0;
      efficiency_applied <= 1'b0;
      mismatch_count     <= '0;
      poison_count       <= '0;
      refused_count      <= '0;
      lost_count         <= '0;
    end else begin
      snap_req <= ~snap_ack_sync;

      if (snap_req && snap_ack_sync) begin
        running            <= snapshot[65];
        efficiency_applied <= snapshot[64];
        mismatch_count     <= snapshot[63:48];
        poison_count       <= snapshot[47:32];
        refused_count      <= snapshot[31:16];
        lost_count         <= snapshot[15:0];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_CONTROL:      read_value[0]     = efficiency;
      ADDR_TIMING: begin
                         read_value[4:0]   = spacing;
                         read_value[10:8]  = wrlat;
      end
      ADDR_STATUS: begin
                         read_value[0]     = update_busy;
                         read_value[1]     = efficiency_applied;
                         read_value[2]     = running;
      end
      ADDR_TAG_MISMATCH: read_value[15:0]  = mismatch_count;
      ADDR_POISON:       read_value[15:0]  = poison_count;
      ADDR_REFUSED:      read_value[15:0]  = refused_count;
      ADDR_LOST:         read_value[15:0]  = lost_count;
      default:           read_value        = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      reg_rdata <= '0;
    else if (access && !reg_write)
      reg_rdata <= read_value;
  end

endmodule
