..
   ===========================================================================
   r30_spare_cells.rst        Spare cells and the metal-only ECO rehearsal
   ===========================================================================

=============================================================
R30, R32, R33 Spare cells and the metal-only ECO rehearsal
=============================================================

Release 1.2 had no spare cells, so any change of the function after the
base layers were fixed would have needed a full new mask set. These runs
place islands of spare cells before global placement (specification
section 7.5), rebuild the layout around them, and rehearse a metal-only
change on the result (section 7.6). R30 ran the flow of commit ``82332f4``
(the release 1.2 flow with the spare stage), R32 that of ``bc1eea8``, and
R33 the ECO stage of ``b18845c`` on R32's database. All ran with 8 threads.

R30: spares on the release 1.2 flow
===================================

The stage ``3_spare_cells`` placed 42 islands of 16 cells, 672 cells in
all, fixed before global placement: 16 along the dfi strip, 24 on the core
grid and one each beside the ``cmd_`` and ``reg_`` pins. Eight grid sites
fell under macros and were left out. Sign-off passed every check but the
record of the cell area (5,641.7 um2 against the recorded 5,518.6 um2, which
holds the spares' 84.5 um2), and two targets of the job were missed:

- The project's clock tree check failed on the dfi skew, 80.5 ps against
  80 ps::

      MISS  dfi_clk    u_dfi_clock.u_clock_or            1634      196.4      221.2      276.9      80.5
            latest at u_sequencer_0.burst_data[1][173]$_DFFE_PP_/CLK, earliest at u_sequencer_0.burst_data[1][52]$_DFFE_PP_/CLK

- Hold at FF was +0.7 ps at sign-off (``sec_data[221]`` to
  ``u_ingress.skid_data[221]``), against the +3.6 ps that the job keeps.

The late dfi register hangs on a gated branch whose three leaf buffers stood
at x = 68.9 um, 49 um west of their registers in the strip and behind SC0's
macros. The strip is a fence that keeps out every cell that is not a
member, and the tree builder's buffers are not members, so legalization
moved them out of it. R28 had the same fault, 149 leaf buffers above
sequencer registers outside the strip, but its skew stayed at 56.4 ps. Since
commit ``be385a3`` every buffer and inverter of the dfi tree joins the strip
before it is legalized.

The flow's own timing after the hold trim read 4.86 ps at FF where the trim
had kept 10 ps, so the rerouting after the trim took about 5 ps, and
sign-off read 4.2 ps less again. Since commit ``83b6e66`` the trim keeps
15 ps, while the routed repair keeps its 10 ps.

R32: the release 1.3 layout
===========================

R32 carries both fixes. The dfi tree now stays in the strip, its skew fell
to 39.1 ps and its last arrival to 231.1 ps, and the fast-corner hold is
+4.4 ps at sign-off. The whole sign-off passed with a new record (see
R34), and the project's checks ended at 20 passed, 1 open (``clock-duty``),
0 failed. The following table compares R28 (release 1.2), R30 and R32.

======================================= ============ ============ ============
Figure                                  R28          R30          R32
======================================= ============ ============ ============
Setup at SS, func and capture           +110.4 ps    +94.5 ps     +92.4 ps
Setup at SS, shift                      +261.5 ps    +164.5 ps    +220.7 ps
Hold at SS                              +27.6 ps     +28.3 ps     +28.5 ps
Hold at FF, func and capture            +4.0 ps      +0.7 ps      +4.4 ps
Hold at FF, shift                       +7.9 ps      +8.0 ps      +9.9 ps
core_clk insertion, last register       326.7 ps     318.2 ps     316.3 ps
core_clk skew                           66.8 ps      69.9 ps      68.4 ps
dfi_clk insertion, last register        254.2 ps     276.9 ps     231.1 ps
dfi_clk skew                            56.4 ps      80.5 ps      39.1 ps
Port registers, worst spread            16.4 ps      --           17.4 ps
Placed cells, spares and ties apart     28,698       --           29,144
Spare cells                             0            672          672
Hold cells                              1,308        1,368        1,879
Cell area, spares included              5,518.6 um2  5,641.7 um2  5,662.3 um2
SLVT share                              4.71%        3.90%        4.28%
Static IR drop, worst rail              2.29%        --           2.29%
Standard-cell power, workload at TT     14.50 mW     14.72 mW     14.52 mW
Shortest low phase at SS, core / dfi    43.18/43.99% 42.97/43.46% 42.98/44.35%
======================================= ============ ============ ============

The standard-cell power of R32 is 0.023 mW above R28's. The spares' own
leakage is about 0.0001 mW at TT (672 RVT cells at the 0.14 nW a cell of
the design's RVT cells), so this target of the job is missed by 0.02 mW.
The power breakdown puts 0.065 mW of the difference in the hold cells that
the 15 ps trim keeps (1,879 cells, 0.303 mW, against 1,308 and 0.238 mW),
0.11 mW in the registers' clock pins and internal power, whose loads and
slews moved with the placement, and takes 0.14 mW off the clock tree,
where the dfi branches no longer reach round the macros.

The spare check (``make spare-cells``) on R32 gave::

    ok    672 spare cells in place and fixed, every region keeps each kind of its plan
    ok    42 islands, every one of 9807 registers within 26.0 um of one (farthest u_fifo_1.g_entry\[0\].storage\[172\]$_DFF_P_ at 23.8 um)

The islands by region are listed in the following table.

========== ======== ====== ==========================================================
Region     Islands  Cells  Sites
========== ======== ====== ==========================================================
dfi        16       256    Middle of the dfi strip, every 12 um
core       24       384    24 um grid west of the strip, core_1_1 to core_2_3 in the
                           check's 2 x 3 division: 6, 5, 9, 3, 1 and 0 islands
cmd        1        16     Beside the ``cmd_`` pins, north-west
reg        1        16     Beside the ``reg_`` pins, south
========== ======== ====== ==========================================================

The placement picture of R32 (``runs/r32_cells.png``) outlines each island
in white.

R33: metal-only ECO rehearsal
=============================

The change list ``eco/rehearsal.changes`` holds three edits on the island
beside the register port, which change no function::

    edit 18, pair: 2 loads of _00090_ through spare_reg00_inv0 and spare_reg00_inv1
    edit 22, connect: spare_reg00_flop0/CLK on clknet_leaf_2__10669_
    edit 23, connect: spare_reg00_nand0/A on eco_spare_reg00_flop0_QN
    7 nets routed again: _00090_ clknet_leaf_2__10669_ eco_spare_reg00_flop0_QN eco_spare_reg00_inv0_Y eco_spare_reg00_inv1_Y spare_reg00_tie_high spare_reg00_tie_low
    base layers: 372358 cells unchanged
    metal ECO: 3 edits, 7 nets routed again, 3 s

Net ``_00090_`` is the output of ``u_register_port.lost_count[4]``, a
register on the 5 ns ``cfg_clk``, and its two functional
loads now follow the inverter pair, while the next flop's scan input stays
on the register. The spare flop takes the cfg_clk leaf of that register,
and its output drives a spare NAND input. The first run of the stage
stopped on ``ODB-0370`` (a dont_touch spare's pin), and the stage now lifts
the spares' dont_touch for its edits and puts it back after them.

The stage took 3 s, and the stream, extraction and three timing views
another 30 s. ``signoff run signoff/lugger_wdp_eco.toml`` then passed every
check but the record, which had no row for the ECO yet. Its ``frozen``
check passed all nine items with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0::

    PASS  frozen       9 of 9 items passed, 177 s
            note: logic: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  rtl          7 of 7 items passed, 342 s
    SIGNOFF FAIL lugger_wdp_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Both allowed changes are ``spare_reg00_flop0``, whose clock now comes from
the tree. The inverter pair passes the ``logic`` item by itself. The record
of the ECO was then written with ``--record`` on the same database. The
slack moved as the following table gives.

================== ============ ============
Worst slack        R32          R33
================== ============ ============
Setup, SS, func    +92.4 ps     +91.2 ps
Hold, FF           +4.4 ps      +3.5 ps
================== ============ ============

Sign-off counted 7 nets rerouted. The worst paths are the same as in R32
(``sec_index[5]`` to ``u_ingress.busy_group[7]`` and ``sec_data[214]`` to
``u_ingress.skid_data[214]``), and neither passes an edited net. The ECO's router also moved wires
of nets next to the edited ones, and sign-off picks the reference register
of the port budgets again on each layout, which moves the west port paths
by about a picosecond. The duty cycle of R33 equals R32's (42.98% and
44.35% at SS). The rehearsal is a run, not a release: the release
configuration and its database stay those of R32.

Not checked
===========

The rehearsal changes no function, so its equivalence checks compare with
the release RTL. A change of the function would need its RTL as a patch in
``eco/``, applied to a copy, which the flow does not build yet. The retry
of the stage on ``DRT-1231`` was never reached and is untested.
