# ==============================================================================
# settings.tcl               Layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization      0.54
set core_margin           2.16
set site_name             asap7sc7p5t
set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25

# Rows are cut this far around every macro.
set macro_halo            2.0

# The dfi strip holds every dfi register and the logic between them. Its
# width follows from the register area, times this factor for the logic,
# unless a slot fixes it (dfi_strip_width above 0, in um).
set dfi_strip_min_width   16.0
set dfi_logic_factor      2.2
set dfi_strip_width       0.0

# Outputs whose registers stand in the strip
set strip_output_ports    {dfi0_* dfi1_*}

# 1 places each output's register, inverter and port buffer in the row at
# its pin, in these cells (flow/dfi_side.tcl). The slot's settings turn
# it on.
set dfi_output_column     0

# 1 puts the dfi reset synchronizer's test bypass beside its pin and runs
# its output north and south along the strip on a line of buffers, one
# every pitch (um).
set dfi_reset_line        0
set dfi_reset_gate        u_dfi_reset_sync.u_bypass
set dfi_reset_pin         dfi_rst_n
set dfi_reset_line_buffer BUFx6f_ASAP7_75t_SL
set dfi_reset_line_pitch  24.0
set dfi_output_cells {
  register  SDFHx1_ASAP7_75t_SL
  inverter  INVx2_ASAP7_75t_SL
  buffer    BUFx4f_ASAP7_75t_SL
}

# Row pieces shorter than 14 um get no tap, so every gap between a macro and
# another macro or the core edge is either closed or wider than this.
set row_gap_min           16.0

set pin_pitch_max         0.576
set pin_centre_span       6.0
set pin_corner_span       3.0
set pin_corner_avoidance  1.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layers         {M2 M7}
set clock_layers          {M4 M7}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_pin_layer      M7

# Layer, width, spacing, pitch, offset (um)
set strap_plan {
  {M5  0.120  0.072   5.40  0.300}
  {M6  0.288  0.096   5.40  0.513}
  {M7  0.544  0.096  10.80  1.000}
}

# Over the macros M6 runs at three times its core pitch, to leave room for
# the east-west data crossings. The straps there are as wide as the M7 pins,
# which takes a few more tracks but doubles the V6 cuts at every crossing.
set macro_m6_pitch        16.20
set macro_m6_width        0.544
set macro_m5_pitch        5.40

# The 64x28 macros carry the highest current per area under the grid. Their
# M5 straps run at a quarter of the core pitch, so that more of them cross
# every M4 supply rail of the macro.
set small_macro           fakeram7_64x28
set small_macro_m5_pitch  1.35
set small_macro_m6_pitch  2.70

# V6 cuts between M6 and M7 straps need 45 nm spacing. The generator's default
# array places them 34 nm apart, so the cut pitch is set by hand.
set m6_m7_cut_pitch       {0.34 0.08}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Islands of spare cells for changes in metal alone, placed and fixed before
# global placement. Each island is named spare_<region><number>, and its
# cells spare_<region><number>_<kind><n>. The kit has no multiplexer cell,
# so a two-input multiplexer is the AO22 with one of the inverters on its
# select. NAND inputs are tied high and all others low, and the flop clocks
# are tied low.
set spare_prefix          spare
set spare_island {
  flop  SDFHx1_ASAP7_75t_R   2
  inv   INVx2_ASAP7_75t_R    3
  nand  NAND2x1_ASAP7_75t_R  2
  nor   NOR2x1_ASAP7_75t_R   2
  aoi   AOI22x1_ASAP7_75t_R  1
  oai   OAI22x1_ASAP7_75t_R  1
  xor   XOR2x1_ASAP7_75t_R   1
  mux   AO22x1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R    1
}
set spare_tie_low         TIELOx1_ASAP7_75t_R
set spare_tie_high        TIEHIx1_ASAP7_75t_R
set spare_tied_high       {nand}

# Cells of an island stand in rows of at most this width (um), one row above
# the other.
set spare_row_width       3.3

# Island sites: a square grid over the core, a closer pitch along the dfi
# strip, and islands inside the core beside the control interfaces' pins
# (um). A site moves at most spare_search um to find free rows.
set spare_pitch           24.0
set spare_strip_pitch     12.0
set spare_port_groups {
  cmd  {cmd_*}
  reg  {reg_*}
}
set spare_port_inset      10.0
set spare_search          6.0

# Grid islands within this distance (um, Manhattan) of the cmd site hold one
# more NOR2 and AO22, the kinds that the counter change of release 1.4 ran
# short of.
set spare_ingress_group   cmd
set spare_ingress_reach   30.0
set spare_ingress_extra {
  nor   NOR2x1_ASAP7_75t_R   1
  mux   AO22x1_ASAP7_75t_R   1
}

# One island beside each group of status counter registers. The counters
# are placed by their logic, not by the floorplan, and a few fixed cells
# moved them by 50 um between runs, so these islands are placed once global
# placement has put the counters in their place.
set spare_counter_region  count

# Site of a counter island: the centroid of the group's registers, or the
# middle of their bounding box, which keeps the farthest one nearest.
set spare_counter_site    centroid
set spare_counter_groups {
  u_cmd_ingress.mismatch_count*
  u_cmd_ingress.poison_count*
  u_cmd_ingress.refused_count*
  u_cmd_ingress.lost_count*
}

# No island within this distance (um) of the core clock trunk's path, from
# the core_clk pin north to mid-height and east to the core's middle, or of
# a clock pin.
set spare_trunk_clearance 4.0
set spare_trunk_pin       core_clk
set spare_clock_pins      {core_clk dfi_clk cfg_clk shift_clk}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density         0.62
set timing_derate         0.05

# Weak cells hurt pin access, and some flops have no scan twin.
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count      16
set scan_domains          {core_clk dfi_clk cfg_clk}
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out

# Clock controller and reset synchronizer flops are left unscanned.
set scan_exclude          {u_core_clock.* u_dfi_clock.* u_*_reset_sync.*}

# No chain may end on the first stage of a synchronizer.
set sync_first_stage      {*.stage_1*}

# Functional flop to its scan twin, by cell name
set scan_twins {
  DFFHQNx1_ASAP7_75t_  SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_  SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_  SDFHx3_ASAP7_75t_
  DFFLQNx1_ASAP7_75t_  SDFLx1_ASAP7_75t_
  DFFLQNx2_ASAP7_75t_  SDFLx2_ASAP7_75t_
  DFFLQNx3_ASAP7_75t_  SDFLx3_ASAP7_75t_
}

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

set timing_corners        {ss ff}

# Mode and constraints. Repair reads the shift mode through a flow view that
# lets shift_clk through the clock gates.
set timing_modes {
  func     constraints/func.sdc
  shift    flow/shift_repair.sdc
  capture  constraints/capture.sdc
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Controller, its clock pin, the edge it lies on, and "far" for a place at
# the end of the edge's free run from the pin
set clock_controllers {
  {u_core_clock  core_clk  south}
  {u_dfi_clock   dfi_clk   east}
}

# 1 hangs the core loads west of every macro on the first trunk buffer
set clock_trunk_branch    0

set clock_buffers         {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer     BUFx16f_ASAP7_75t_SL
# SRAM clocks tap the tree at this level counted up from the nearest leaf
# buffer's input, which is level 1: 3 is the input of the buffer two levels
# above that leaf buffer.
set sram_clock_buffer     BUFx8_ASAP7_75t_SL
set sram_clock_lead       3
set clock_wire_layer      M5
set clock_max_skew        55
set clock_max_slew        40
set clock_cluster_size    24
set clock_cluster_span    15.0

# 1 clocks the dfi controller's PLL gate from the dfi_clk port wire, with no
# root buffer ahead of it. Builder buffers of the dfi tree below the
# controller are taken from each cell to the next in this list. The slot's
# settings set both.
set dfi_controller_on_port 0
set dfi_tree_sizes        {}

# With a lead above 0, the DFI output registers are clocked in runs of
# consecutive registers, each run by a leaf buffer of its own fed that many
# levels above the builder's leaf. The slot's settings set it.
set dfi_output_lead       0
set dfi_output_run        12
set dfi_output_leaf_buffer BUFx6f_ASAP7_75t_SL

# Core clock trunk: buffer, most way between buffers (um), layers, rule.
# M6 and M7 take only the widths of their width table, and the router writes
# any other as minimum-width taper, so the wide rule uses the first wide
# width, 0.16 um, in place of twice the minimum.
set clock_trunk_buffer        BUFx16f_ASAP7_75t_SL
set clock_trunk_spacing       40.0
set clock_trunk_layers        M6-M7
set clock_trunk_width         {M6:M7 0.16}
set clock_trunk_spacing_rule  {M6:M7 *2}

# Port registers: clocks, ports with budgets, sign-off's share of the
# period, share of that window a register may use at the tree stage, rounds
set port_skew_clocks          {core_clk dfi_clk cfg_clk}
set port_skew_ports           {sec_* meta_* cmd_* dfi0_* dfi1_* reg_*}
set port_skew_limit           0.05
set port_skew_share           0.7
set port_skew_rounds          3

# Shift clock distribution: port, line buffer, most way between line
# buffers (um), padding buffer, rounds to match the trees
set shift_clock_port          shift_clk
set shift_line_buffer         BUFx6f_ASAP7_75t_SL
set shift_line_spacing        30.0
set shift_pad_buffer          BUFx2_ASAP7_75t_SL
set shift_match_rounds        5

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set setup_margin          10
set hold_margin           10

# Power recovery keeps this much setup slack (ps) on every path it touches,
# by the placement estimate, which read up to 75 ps more setup slack than
# sign-off on the endpoints under 200 ps (run R18). It leaves the fan-in of
# each known risk's registers as repair left it.
set recover_setup_margin  80
set recover_batch         1000
set recover_passes        2
set known_risks {
  ecc_trees       {u_packer_*.c5_partial_*/D}
  slot_lookup     {u_ingress.slot_busy*/D u_ingress.sec_ready_q*/D}
  issue_decision  {u_issue_control.issue_*/D u_issue_control.shared*/D}
}

# Hold on the extracted wires after routing: the margin that the flow's own
# extraction must show (ps), and the most rounds of taking out hold cells.
# The flow's extraction read up to 6.1 ps more hold slack than sign-off's on
# the endpoints under 20 ps (run R18), and sign-off must keep the 3.6 ps
# that R18 had at the fast corner.
set eco_hold_margin       10
set hold_removal_rounds   6

# Share of each slew limit (%) that the routed electrical repair keeps in
# hand, for nets whose slew sign-off's extraction reads higher than the
# flow's
set eco_slew_margin       0

# The trim of the cells that the routed repair left spare keeps more, since
# rerouting after the trim moved the fast-corner hold slack by up to 4.9 ps
# on the flow's own extraction (run R30: 9.76 ps before, 4.86 ps after, and
# 0.7 ps at sign-off). At 15 ps run R32 kept +4.4 ps at sign-off.
set hold_trim_margin      15

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

set route_layers          {M2 M7}
# Fillers in each threshold voltage, so that every implant row is closed
set filler_cells          {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                           FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Slot
# ------------------------------------------------------------------------------

# The outline, macro arrangement and pin plan of the slot being built
if {![info exists ::env(SLOT)]} {
  error "SLOT is not set (tall or square)"
}
set slot $::env(SLOT)
set slot_file [file join [file dirname [file normalize [info script]]] slots $slot.tcl]
if {![file exists $slot_file]} {
  error "no settings for the slot $slot"
}
source $slot_file
