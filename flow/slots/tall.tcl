# ==============================================================================
# tall.tcl                   Tall slot, 1.6 times as tall as wide
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_aspect           1.6

# The core of the outline frozen with the RTL, derived from the synthesized
# area of run R9 at the starting utilization. Area recovered since then
# lowers the utilization and leaves the outline, the macros and the pins.
set core_frozen           {120.474 192.78}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Two staggered columns, one 64x256 pair per sub-channel
set macro_arrangement     columns

# Macro plan: wrapper instance, kind, sub-channel, orientation.
# Orientation R0 has the pins on the west side, MY on the east side.
set macro_plan {
  {u_ingress.u_sram_0_*     data  0  R0}
  {u_ingress.u_sram_1_*     data  1  MY}
  {u_meta_queue.u_sram_0_*  meta  0  MY}
  {u_meta_queue.u_sram_1_*  meta  1  R0}
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pin plan: edge segment, edge, layer, direction of the order (up runs
# north or east), ports in order. NAME/N takes a phase word one lane of N
# bits at a time, A+B takes two buses bit by bit in turn, and a bus name
# alone runs up from bit 0.
# The DFI groups start at the middle of the east edge and run outwards.
set pin_segments {
  {west_upper    left    M4  up    {sec_data sec_index sec_valid sec_ready
                                    meta_data meta_valid meta_ready
                                    cmd_data cmd_valid cmd_ready}}
  {east_north    right   M4  up    {dfi0_cs dfi0_address/7 dfi0_wrdata_en dfi0_wrdata/12}}
  {east_centre   right   M4  up    {dfi_clk dfi_rst_n}}
  {east_south    right   M4  down  {dfi1_cs dfi1_address/7 dfi1_wrdata_en dfi1_wrdata/12}}
  {south_corner  bottom  M5  up    {shift_clk core_rst_n core_clk}}
  {south_middle  bottom  M5  up    {test_mode scan_en test_occ_core test_occ_dfi scan_in+scan_out
                                    cfg_rst_n cfg_clk reg_req reg_write reg_addr reg_wdata
                                    reg_ack reg_rdata}}
}

# ------------------------------------------------------------------------------
# dfi side
# ------------------------------------------------------------------------------

# The DFI output registers stand in columns at their pins, and the dfi
# reset runs from its bypass gate at the pin along the strip.
set dfi_output_column     1
set dfi_reset_line        1

# The dfi controller's PLL gate takes the port wire, and the tree below the
# controller is built of the next larger buffers, to bring the output
# registers' insertion under 170 ps at the slow corner.
set dfi_controller_on_port 1
set dfi_tree_sizes {
  BUFx4_ASAP7_75t_SL    BUFx6f_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL   BUFx8_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL    BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL  BUFx16f_ASAP7_75t_SL
}

# The output registers hang on leaf buffers of their own beside the
# builder's leaves, level with the rest of the domain, and the SRAM clocks
# tap one level above their nearest leaf, so that neither leads its domain
# by more than the 80 ps skew allows.
set dfi_output_lead       1
set sram_clock_lead       2
