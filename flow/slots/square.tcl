# ==============================================================================
# square.tcl                 Square slot, 1.0 times as tall as wide
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_aspect           1.0

# The tall slot's frozen core area, 120.474 x 192.78 um, at 1:1 on the site
# grid: 2,822 sites wide and 564 rows tall.
set core_frozen           {152.388 152.28}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# One row of a 64x256 pair per sub-channel, the two macros facing each
# other across a channel this wide (um): 20 um of tapped rows inside the
# halos for the pair's registers and the 2 x 521 pins on the same heights.
set macro_arrangement     rows
set macro_channel         24.0

# The strip keeps the width of the released abstract's floorplan, 307 sites.
# The south pins are centred between the corner and SC1's west macro, which
# stands a fixed distance west of the strip, so a strip widened by more dfi
# registers would move them.
set dfi_strip_width       16.578

# Macro plan: wrapper instance, kind, sub-channel, orientation. The first
# macro of a pair by name stands west. R0 has the pins on the west side,
# MY on the east side, and no macro is turned by 90 degrees.
set macro_plan {
  {u_ingress.u_sram_0_0*     data  0  MY}
  {u_ingress.u_sram_0_1*     data  0  R0}
  {u_ingress.u_sram_1_0*     data  1  MY}
  {u_ingress.u_sram_1_1*     data  1  R0}
  {u_meta_queue.u_sram_0_*   meta  0  MY}
  {u_meta_queue.u_sram_1_*   meta  1  MY}
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pin plan as in the tall slot. No macro stands on the west edge, so the
# stream pins are centred on it at the tall slot's pitch, which keeps their
# input registers in one column. A last field caps a segment's pitch (um).
set pin_segments {
  {west_middle   left    M4  up    {sec_data sec_index sec_valid sec_ready
                                    meta_data meta_valid meta_ready
                                    cmd_data cmd_valid cmd_ready}  0.288}
  {east_north    right   M4  up    {dfi0_cs dfi0_address/7 dfi0_wrdata_en dfi0_wrdata/12}}
  {east_centre   right   M4  up    {dfi_clk dfi_rst_n}}
  {east_south    right   M4  down  {dfi1_cs dfi1_address/7 dfi1_wrdata_en dfi1_wrdata/12}}
  {south_corner  bottom  M5  up    {shift_clk core_rst_n core_clk}}
  {south_middle  bottom  M5  up    {test_mode scan_en test_occ_core test_occ_dfi scan_in+scan_out
                                    cfg_rst_n cfg_clk reg_req reg_write reg_addr reg_wdata
                                    reg_ack reg_rdata}}
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The core clock controller stands on its port's wire before SC1's pair, so
# that the first trunk buffer lies in the west region and feeds it, and the
# tree below the trunk covers only the band, the channels and the macros.
set clock_controllers {
  {u_core_clock  core_clk  south  far}
  {u_dfi_clock   dfi_clk   east}
}
set clock_trunk_branch    1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The status counters stand by the register port in the south of the west
# region, each group spread over about 9 x 14 um, and from its centroid the
# farthest register lay 14.4 um from the island against 12 um (run R47).
set spare_counter_site    middle

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# The sector data nets from the input registers in the west region to the
# write buffers in the channels run up to 100 um. On two of them sign-off
# read 0.331 ns of slew against the 0.32 ns limit where the flow read less
# (run R48), and with 5% in hand one still read 0.3217 ns where the flow
# read 0.3046 ns, 5.6% less (run R49). The routed repair keeps 10% of the
# limit in hand.
set eco_slew_margin       10
