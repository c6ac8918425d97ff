// ============================================================================
// lugger_wdp.sv              LPDDR6 write-data packer, top level
// ============================================================================

`ifndef LUGGER_WDP_FIFO_DEPTH
`define LUGGER_WDP_FIFO_DEPTH 6
`endif

module lugger_wdp #(
  parameter int FIFO_DEPTH = `LUGGER_WDP_FIFO_DEPTH
) (
  input  logic         core_clk,
  input  logic         dfi_clk,
  input  logic         cfg_clk,
  input  logic         shift_clk,
  input  logic         core_rst_n,
  input  logic         dfi_rst_n,
  input  logic         cfg_rst_n,

  input  logic         sec_valid,
  input  logic [7:0]   sec_index,
  input  logic [255:0] sec_data,
  output logic         sec_ready,

  input  logic         meta_valid,
  input  logic [29:0]  meta_data,
  output logic         meta_ready,

  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  output logic         cmd_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         test_mode,
  input  logic         test_occ_core,
  input  logic         test_occ_dfi,

  output logic [55:0]  dfi0_address,
  output logic [7:0]   dfi0_cs,
  output logic [95:0]  dfi0_wrdata,
  output logic [7:0]   dfi0_wrdata_en,

  output logic [55:0]  dfi1_address,
  output logic [7:0]   dfi1_cs,
  output logic [95:0]  dfi1_wrdata,
  output logic [7:0]   dfi1_wrdata_en
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_gclk;
  logic dfi_gclk;
  logic cfg_gclk;

  wdp_clock_controller u_core_clock (
    .pll_clk    (core_clk),
    .shift_clk  (shift_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_core),
    .clk_out    (core_gclk)
  );

  wdp_clock_controller u_dfi_clock (
    .pll_clk    (dfi_clk),
    .shift_clk  (shift_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_dfi),
    .clk_out    (dfi_gclk)
  );

  wdp_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (shift_clk),
    .select  (test_mode),
    .clk_out (cfg_gclk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_sync;
  logic dfi_rst_n_sync;
  logic cfg_rst_n_sync;
  logic core_reset;
  logic dfi_reset;
  logic cfg_reset;

  wdp_reset_sync u_core_reset_sync (
    .clk       (core_gclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n_sync)
  );

  wdp_reset_sync u_dfi_reset_sync (
    .clk       (dfi_gclk),
    .rst_in_n  (dfi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dfi_rst_n_sync)
  );

  wdp_reset_sync u_cfg_reset_sync (
    .clk       (cfg_gclk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;
  assign dfi_reset  = ~dfi_rst_n_sync;
  assign cfg_reset  = ~cfg_rst_n_sync;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic         sec_ready_q;
  logic         meta_ready_q;
  logic         cmd_ready_q;
  logic         ingress_enable;
  logic         discard_all;

  logic         head_valid_0;
  logic [32:0]  head_0;
  logic         head_pop_0;
  logic         head_valid_1;
  logic [32:0]  head_1;
  logic         head_pop_1;

  logic [127:0] slot_valid_0;
  logic         read_valid_0;
  logic [6:0]   read_slot_0;
  logic         read_grant_0;
  logic [255:0] read_data_0;
  logic [127:0] slot_valid_1;
  logic         read_valid_1;
  logic [6:0]   read_slot_1;
  logic         read_grant_1;
  logic [255:0] read_data_1;

  logic         meta_present_0;
  logic         meta_pop_0;
  logic [27:0]  meta_pop_data_0;
  logic         meta_pop_poison_0;
  logic         meta_present_1;
  logic         meta_pop_1;
  logic [27:0]  meta_pop_data_1;
  logic         meta_pop_poison_1;

  logic         packer_idle_0;
  logic         packer_idle_1;
  logic [3:0]   packer_events_0;
  logic [3:0]   packer_events_1;

  logic         core_fifo_flush;
  logic         fifo_write_enable;
  logic         fifo_write_0;
  logic         fifo_write_1;
  logic [305:0] fifo_write_data_0;
  logic [305:0] fifo_write_data_1;
  logic         fifo_full_0;
  logic         fifo_full_1;
  logic         fifo_empty_0;
  logic         fifo_empty_1;
  logic [3:0]   fifo_lost_0;
  logic [3:0]   fifo_lost_1;

  logic         core_up;
  logic         apply_req;
  logic [8:0]   apply_config;
  logic         dfi_up;
  logic         apply_ack;
  logic         apply_seen;

  logic         cfg_req;
  logic [8:0]   cfg_config;
  logic         cfg_ack;
  logic         core_loaded;
  logic         snap_req;
  logic         snap_ack;
  logic [65:0]  snapshot;

  wdp_ingress u_ingress (
    .clk          (core_gclk),
    .reset        (core_reset),
    .enable       (ingress_enable),
    .sec_valid    (sec_valid),
    .sec_index    (sec_index),
    .sec_data     (sec_data),
    .sec_ready_q  (sec_ready_q),
    .slot_valid_0 (slot_valid_0),
    .read_valid_0 (read_valid_0),
    .read_slot_0  (read_slot_0),
    .read_grant_0 (read_grant_0),
    .read_data_0  (read_data_0),
    .slot_valid_1 (slot_valid_1),
    .read_valid_1 (read_valid_1),
    .read_slot_1  (read_slot_1),
    .read_grant_1 (read_grant_1),
    .read_data_1  (read_data_1)
  );

  wdp_meta_queue u_meta_queue (
    .clk            (core_gclk),
    .reset          (core_reset),
    .enable         (ingress_enable),
    .meta_valid     (meta_valid),
    .meta_data      (meta_data),
    .meta_ready_q   (meta_ready_q),
    .meta_present_0 (meta_present_0),
    .pop_0          (meta_pop_0),
    .pop_data_0     (meta_pop_data_0),
    .pop_poison_0   (meta_pop_poison_0),
    .meta_present_1 (meta_present_1),
    .pop_1          (meta_pop_1),
    .pop_data_1     (meta_pop_data_1),
    .pop_poison_1   (meta_pop_poison_1)
  );

  wdp_cmd_ingress u_cmd_ingress (
    .clk               (core_gclk),
    .reset             (core_reset),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready_q       (cmd_ready_q),
    .head_valid_0      (head_valid_0),
    .head_0            (head_0),
    .head_pop_0        (head_pop_0),
    .head_valid_1      (head_valid_1),
    .head_1            (head_1),
    .head_pop_1        (head_pop_1),
    .discard_all       (discard_all),
    .packer_idle_0     (packer_idle_0),
    .packer_idle_1     (packer_idle_1),
    .packer_event_0    (packer_events_0),
    .packer_event_1    (packer_events_1),
    .fifo_empty_0      (fifo_empty_0),
    .fifo_empty_1      (fifo_empty_1),
    .fifo_lost_0       (fifo_lost_0),
    .fifo_lost_1       (fifo_lost_1),
    .fifo_flush        (core_fifo_flush),
    .fifo_write_enable (fifo_write_enable),
    .core_up           (core_up),
    .apply_req         (apply_req),
    .apply_config      (apply_config),
    .dfi_up            (dfi_up),
    .apply_ack         (apply_ack),
    .apply_seen        (apply_seen),
    .cfg_req           (cfg_req),
    .cfg_config        (cfg_config),
    .cfg_ack           (cfg_ack),
    .core_loaded       (core_loaded),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snapshot          (snapshot),
    .efficiency        (),
    .ingress_enable    (ingress_enable)
  );

  wdp_packer u_packer_0 (
    .clk               (core_gclk),
    .reset             (core_reset),
    .discard_all       (discard_all),
    .head_valid        (head_valid_0),
    .head              (head_0),
    .head_pop          (head_pop_0),
    .slot_valid        (slot_valid_0),
    .read_valid        (read_valid_0),
    .read_slot         (read_slot_0),
    .read_grant        (read_grant_0),
    .read_data         (read_data_0),
    .meta_present      (meta_present_0),
    .meta_pop          (meta_pop_0),
    .meta_data         (meta_pop_data_0),
    .meta_poison       (meta_pop_poison_0),
    .fifo_write_enable (fifo_write_enable),
    .fifo_full         (fifo_full_0),
    .fifo_write        (fifo_write_0),
    .fifo_data         (fifo_write_data_0),
    .idle              (packer_idle_0),
    .events            (packer_events_0)
  );

  wdp_packer u_packer_1 (
    .clk               (core_gclk),
    .reset             (core_reset),
    .discard_all       (discard_all),
    .head_valid        (head_valid_1),
    .head              (head_1),
    .head_pop          (head_pop_1),
    .slot_valid        (slot_valid_1),
    .read_valid        (read_valid_1),
    .read_slot         (read_slot_1),
    .read_grant        (read_grant_1),
    .read_data         (read_data_1),
    .meta_present      (meta_present_1),
    .meta_pop          (meta_pop_1),
    .meta_data         (meta_pop_data_1),
    .meta_poison       (meta_pop_poison_1),
    .fifo_write_enable (fifo_write_enable),
    .fifo_full         (fifo_full_1),
    .fifo_write        (fifo_write_1),
    .fifo_data         (fifo_write_data_1),
    .idle              (packer_idle_1),
    .events            (packer_events_1)
  );

  // ==========================================================================
  // Crossing FIFOs
  // ==========================================================================

  logic         dfi_fifo_flush;
  logic         dfi_fifo_align;
  logic         dfi_fifo_clear;
  logic         fifo_retire_0;
  logic         fifo_retire_1;
  logic         fifo_pop_0;
  logic         fifo_pop_1;
  logic         fifo_valid_0;
  logic         fifo_valid_1;
  logic [305:0] fifo_read_data_0;
  logic [305:0] fifo_read_data_1;

  wdp_cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (306)
  ) u_fifo_0 (
    .write_clk    (core_gclk),
    .write_flush  (core_fifo_flush),
    .write_enable (fifo_write_0),
    .write_data   (fifo_write_data_0),
    .write_full   (fifo_full_0),
    .write_empty  (fifo_empty_0),
    .write_lost   (fifo_lost_0),
    .read_clk     (dfi_gclk),
    .read_clear   (dfi_fifo_clear),
    .read_flush   (dfi_fifo_flush),
    .read_align   (dfi_fifo_align),
    .read_pop     (fifo_pop_0),
    .read_retire  (fifo_retire_0),
    .read_valid   (fifo_valid_0),
    .read_data    (fifo_read_data_0)
  );

  wdp_cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (306)
  ) u_fifo_1 (
    .write_clk    (core_gclk),
    .write_flush  (core_fifo_flush),
    .write_enable (fifo_write_1),
    .write_data   (fifo_write_data_1),
    .write_full   (fifo_full_1),
    .write_empty  (fifo_empty_1),
    .write_lost   (fifo_lost_1),
    .read_clk     (dfi_gclk),
    .read_clear   (dfi_fifo_clear),
    .read_flush   (dfi_fifo_flush),
    .read_align   (dfi_fifo_align),
    .read_pop     (fifo_pop_1),
    .read_retire  (fifo_retire_1),
    .read_valid   (fifo_valid_1),
    .read_data    (fifo_read_data_1)
  );

  // ==========================================================================
  // DFI domain
  // ==========================================================================

  logic [4:0] spacing;
  logic [2:0] wrlat;
  logic       issue_0;
  logic       issue_1;
  logic       shared;
  logic       head_valid_dfi_0;
  logic       head_valid_dfi_1;
  logic       head_pair_0;
  logic       head_pair_1;
  logic       counter_ready_0;
  logic       counter_ready_1;
  logic       burst_idle_0;
  logic       burst_idle_1;
  logic       fifo_matched;

  // Every read pointer equals its synchronized write pointer
  assign fifo_matched = ~fifo_valid_0 & ~fifo_valid_1;

  wdp_write_sequencer u_sequencer_0 (
    .clk           (dfi_gclk),
    .reset         (dfi_reset),
    .is_secondary  (1'b0),
    .spacing       (spacing),
    .wrlat         (wrlat),
    .fifo_valid    (fifo_valid_0),
    .fifo_data     (fifo_read_data_0),
    .fifo_pop      (fifo_pop_0),
    .head_valid    (head_valid_dfi_0),
    .head_pair     (head_pair_0),
    .counter_ready (counter_ready_0),
    .issue         (issue_0),
    .shared        (shared),
    .burst_idle    (burst_idle_0),
    .burst_retire  (fifo_retire_0),
    .dfi_address   (dfi0_address),
    .dfi_cs        (dfi0_cs),
    .dfi_wrdata    (dfi0_wrdata),
    .dfi_wrdata_en (dfi0_wrdata_en)
  );

  wdp_write_sequencer u_sequencer_1 (
    .clk           (dfi_gclk),
    .reset         (dfi_reset),
    .is_secondary  (1'b1),
    .spacing       (spacing),
    .wrlat         (wrlat),
    .fifo_valid    (fifo_valid_1),
    .fifo_data     (fifo_read_data_1),
    .fifo_pop      (fifo_pop_1),
    .head_valid    (head_valid_dfi_1),
    .head_pair     (head_pair_1),
    .counter_ready (counter_ready_1),
    .issue         (issue_1),
    .shared        (shared),
    .burst_idle    (burst_idle_1),
    .burst_retire  (fifo_retire_1),
    .dfi_address   (dfi1_address),
    .dfi_cs        (dfi1_cs),
    .dfi_wrdata    (dfi1_wrdata),
    .dfi_wrdata_en (dfi1_wrdata_en)
  );

  wdp_issue_control u_issue_control (
    .clk             (dfi_gclk),
    .reset           (dfi_reset),
    .head_valid_0    (head_valid_dfi_0),
    .head_pair_0     (head_pair_0),
    .counter_ready_0 (counter_ready_0),
    .burst_idle_0    (burst_idle_0),
    .head_valid_1    (head_valid_dfi_1),
    .head_pair_1     (head_pair_1),
    .counter_ready_1 (counter_ready_1),
    .burst_idle_1    (burst_idle_1),
    .issue_0         (issue_0),
    .issue_1         (issue_1),
    .shared          (shared),
    .core_up         (core_up),
    .apply_req       (apply_req),
    .apply_config    (apply_config),
    .apply_ack       (apply_ack),
    .apply_seen      (apply_seen),
    .dfi_up          (dfi_up),
    .fifo_matched    (fifo_matched),
    .fifo_flush      (dfi_fifo_flush),
    .fifo_align      (dfi_fifo_align),
    .fifo_clear      (dfi_fifo_clear),
    .spacing         (spacing),
    .wrlat           (wrlat),
    .efficiency      ()
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic reg_ack_q;

  wdp_register_port u_register_port (
    .clk         (cfg_gclk),
    .reset       (cfg_reset),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack_q   (reg_ack_q),
    .reg_rdata   (reg_rdata),
    .cfg_req     (cfg_req),
    .cfg_config  (cfg_config),
    .cfg_ack     (cfg_ack),
    .core_loaded (core_loaded),
    .snap_req    (snap_req),
    .snap_ack    (snap_ack),
    .snapshot    (snapshot)
  );

  // ==========================================================================
  // Port outputs
  // ==========================================================================

  // Each ready and the register acknowledge fall with the asynchronous reset
  // assertion, before the synchronous reset reaches the register behind them.
  assign sec_ready  = sec_ready_q & core_rst_n_sync;
  assign meta_ready = meta_ready_q & core_rst_n_sync;
  assign cmd_ready  = cmd_ready_q & core_rst_n_sync;
  assign reg_ack    = reg_ack_q & cfg_rst_n_sync;

  // The chains are stitched into the netlist, so the scan pins are open here
  assign scan_out = '0;

endmodule
