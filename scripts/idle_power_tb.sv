// ============================================================================
// idle_power_tb.sv           Idle run of the netlist for power
// ============================================================================

`timescale 1ns/1ps

module idle_power_tb;

  // Minimum reset lengths in cycles of each domain's clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int DFI_RESET_CYCLES  = 8;
  localparam int CFG_RESET_CYCLES  = 4;

  localparam logic [7:0] STATUS_ADDRESS = 8'h08;
  localparam int         STATUS_READS   = 20;

  // Idle window in ns and its dump, from the plusargs
  int    window_start  = 500;
  int    window_length = 2000;
  string dump_file     = "idle.vcd";

  initial begin
    void'($value$plusargs("window_start_ns=%d", window_start));
    void'($value$plusargs("window_ns=%d", window_length));
    void'($value$plusargs("vcd=%s", dump_file));
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic dfi_clk    = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic dfi_rst_n  = 1'b0;
  logic cfg_rst_n  = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #2.5 cfg_clk  = ~cfg_clk;

  // Half of the dfi_clk period, 468.75 ps, is not a whole number of ticks.
  // One phase in four takes 468 ps and the others 469 ps, which keeps the
  // mean period at 0.9375 ns.
  always begin
    #0.469 dfi_clk = 1'b1;
    #0.468 dfi_clk = 1'b0;
    #0.469 dfi_clk = 1'b1;
    #0.469 dfi_clk = 1'b0;
  end

  // The three resets assert together at power-up and each is released after
  // its minimum length, between edges of its clock. The release order is
  // free.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (DFI_RESET_CYCLES) @(posedge dfi_clk);
        @(negedge dfi_clk) dfi_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk) cfg_rst_n = 1'b1;
      end
    join
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        reg_req   = 1'b0;
  logic [7:0]  reg_addr  = '0;

  wire         cmd_ready;
  wire         sec_ready;
  wire         meta_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;
  wire [55:0]  dfi0_address;
  wire [7:0]   dfi0_cs;
  wire [95:0]  dfi0_wrdata;
  wire [7:0]   dfi0_wrdata_en;
  wire [55:0]  dfi1_address;
  wire [7:0]   dfi1_cs;
  wire [95:0]  dfi1_wrdata;
  wire [7:0]   dfi1_wrdata_en;

  // shift_clk is stopped low in functional operation.
  lugger_wdp dut (
    .core_clk       (core_clk),
    .dfi_clk        (dfi_clk),
    .cfg_clk        (cfg_clk),
    .shift_clk      (1'b0),
    .core_rst_n     (core_rst_n),
    .dfi_rst_n      (dfi_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .test_occ_core  (1'b0),
    .test_occ_dfi   (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .sec_valid      (1'b0),
    .sec_index      ('0),
    .sec_data       ('0),
    .sec_ready      (sec_ready),
    .meta_valid     (1'b0),
    .meta_data      ('0),
    .meta_ready     (meta_ready),
    .cmd_valid      (1'b0),
    .cmd_data       ('0),
    .cmd_ready      (cmd_ready),
    .dfi0_address   (dfi0_address),
    .dfi0_cs        (dfi0_cs),
    .dfi0_wrdata    (dfi0_wrdata),
    .dfi0_wrdata_en (dfi0_wrdata_en),
    .dfi1_address   (dfi1_address),
    .dfi1_cs        (dfi1_cs),
    .dfi1_wrdata    (dfi1_wrdata),
    .dfi1_wrdata_en (dfi1_wrdata_en),
    .reg_req        (reg_req),
    .reg_write      (1'b0),
    .reg_addr       (reg_addr),
    .reg_wdata      ('0),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack)
  );

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("FAIL  %s at %0t ps", text, $time);
  endtask

  // One read, with the request held until the acknowledge
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(negedge cfg_clk);
    reg_req  = 1'b1;
    reg_addr = address;
    do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    value    = reg_rdata;
    reg_req  = 1'b0;
    reg_addr = '0;
  endtask

  logic [31:0] status;
  bit          ready;
  realtime     ready_time;

  // The core is running once the three ready outputs are high. STATUS then
  // shows whether the configuration copy has landed, since its snapshot
  // lags the core by some cfg_clk cycles.
  initial begin
    wait (core_rst_n && dfi_rst_n && cfg_rst_n);
    do @(negedge core_clk); while (!(sec_ready === 1'b1 && meta_ready === 1'b1 && cmd_ready === 1'b1)
                                   && $realtime < window_start);
    if ($realtime < window_start) begin
      $display("ready outputs high at %0t ps", $time);
    end else begin
      fail("ready outputs still low at the window start");
    end

    for (int read = 0; read < STATUS_READS && !ready; read++) begin
      read_register(STATUS_ADDRESS, status);
      ready = status[0] === 1'b0 && status[2] === 1'b1;
    end

    ready_time = $realtime;
    if (!ready) begin
      fail($sformatf("STATUS reads %h after %0d reads, no configuration applied", status, STATUS_READS));
    end else if (ready_time >= window_start) begin
      fail($sformatf("configuration applied only after the window start of %0d ns", window_start));
    end else begin
      $display("STATUS %h at %0t ps: copy taken, core running", status, $time);
    end
  end

  // ==========================================================================
  // Idle window
  // ==========================================================================

  bit in_window = 1'b0;

  // Ready outputs stay high and the DFI and register ports stay quiet
  always @(negedge core_clk) begin
    if (in_window && !(sec_ready === 1'b1 && meta_ready === 1'b1 && cmd_ready === 1'b1)) begin
      fail($sformatf("ready outputs %b%b%b in the window", sec_ready, meta_ready, cmd_ready));
    end
  end

  always @(negedge dfi_clk) begin
    if (in_window && ({dfi0_address, dfi0_cs, dfi0_wrdata, dfi0_wrdata_en,
                       dfi1_address, dfi1_cs, dfi1_wrdata, dfi1_wrdata_en} !== '0)) begin
      fail("DFI outputs not 0 in the window");
    end
  end

  always @(negedge cfg_clk) begin
    if (in_window && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b in the window", reg_ack));
    end
  end

  // Only the nets of the top level of the netlist are dumped. Each cell pin
  // takes the value of its net, and the cells' own ports would make the dump
  // many times larger.
  initial begin
    #(window_start);
    in_window = 1'b1;
    $dumpfile(dump_file);
    $dumpvars(1, dut);
    $display("idle window from %0d ns for %0d ns, no traffic, test controls and shift_clk low, register port idle",
             window_start, window_length);
    #(window_length);
    in_window = 1'b0;
    $dumpflush;

    if (!ready || ready_time >= window_start) begin
      fail("the idle window was not reached");
    end
    if (failures > 0) begin
      $error("%0d failures in the idle run", failures);
      $display("IDLE RUN FAIL");
    end else begin
      $display("IDLE RUN PASS  window %0d to %0d ns", window_start, window_start + window_length);
    end
    $finish;
  end

endmodule
