..
   ===========================================================================
   r56_grade_10667.rst        The tall slot at 750 ps dfi_clk
   ===========================================================================

=======================================
R56 to R59 The tall slot at 750 ps
=======================================

These runs built the tall slot at ``core_clk`` 833.3 ps and ``dfi_clk``
750 ps for the 10,667 MT/s grade, with 8 threads unless noted, and read
timing by class with ``make timing-classes`` at the slow corner (5% derate,
30 ps setup uncertainty). R56 is the flow of release 2.3 unchanged at the
new periods (commit ``c3c9a84``, which only adds ``DFI_PERIOD_PS`` to the
constraints and the grade's configuration). R57 to R59 are the three steps
of the dfi side that commit ``66d48b5`` holds. The sign-off figures are
those of ``signoff run signoff/lugger_wdp_10667.toml`` on each layout,
without the views, so the comparison with the committed abstract and with
``runs/signoff.csv`` failed in each and was not judged.

R56 Baseline at the first clock tree
====================================

With the tree built and no repair yet (``7_scan_order``, placement
parasitics), the dfi classes were as follows. ``capture`` gave the same
figures as ``func``, and ``shift`` times only the reset and test bounds.

============================== ======== ======= =========== ======================================================
Class                          Mode     Failing Worst (ps)  Worst path
============================== ======== ======= =========== ======================================================
DFI outputs                    func     315     -81.9       ``u_sequencer_1.dfi_wrdata[37]`` to ``dfi1_wrdata[37]``
Issue decision                 func     0       +259.9      ``u_issue_control.issue_1`` to itself
FIFO read mux to burst         func     0       +151.5      ``u_fifo_0.read_select[4]`` to ``burst_data[1][274]``
Gray pointer to empty flag     func     0       +84.3       ``u_fifo_0.u_read_pointer_sync.stage_2[3]`` to ``lost_step_q[2]``
Crossing core to dfi           func     0       +357.6      ``u_fifo_0.g_entry[2].storage[274]`` to ``burst_data[1][274]``
Crossing dfi to core           func     0       +553.4      ``u_fifo_0.read_gray[0]`` to its synchronizer
``dfi_rst_n`` bound            shift    0       +144.0      ``dfi_rst_n`` to ``u_fifo_0.read_select[3]``
``test_occ_dfi`` bound         func     0       +479.7      ``test_occ_dfi`` to ``u_occ_enable_sync.stage_1``
Other dfi paths                func     2       -130.0      ``u_dfi_clock.u_scan_en_sync.stage_2`` to ``capture_window[1]``
============================== ======== ======= =========== ======================================================

The other dfi miss is the unrepaired fan-out of the controller's
synchronizer (a 300 ps slew on 19 fF), which repair mends in every run.
The ``dfi_clk`` insertion at the 336 DFI output registers was 196.9 /
215.0 / 232.1 ps (least, mean, most). The worst DFI path::

    dfi_clk (in)                           18.4    port and driver
    clkbuf_0_dfi_clk (BUFx16f)             25.6    root buffer ahead of the controller
    u_dfi_clock.u_pll_gate.u_icg (ICGx2)   15.3
    u_dfi_clock.u_clock_or (OR2x6)         21.1
    four tree buffers                     141.6    BUFx16f, BUFx8, BUFx12f, BUFx4
    register CLK to QN (SDFHx1, LVT)       70.4
    inverter (INVx1)                       60.9    driving the wire to the port buffer
    port buffer (BUFx2)                    66.0    arrival 421.9 ps against 340 ps

Half of the 82 ps missed lies in the data path: the register stood some
15 um from its pin, and a weak inverter drove that wire. The rest is the
root buffer ahead of the controller and the weak leaf buffer.

R57 Output columns, controller on the port wire, one size up
============================================================

Each DFI output's register, inverter and port buffer now stand in the row
nearest their pin, abutted at the east end of the row (SDFHx4, INVx3 and
BUFx4f, all SLVT). The pins lie 0.528 um apart and the rows 0.27 um, so
each pin has a row of its own. The port buffer stays, because sign-off
wants a buffer at every port that switches. The controller's PLL gate took
the port wire in place of the builder's root buffer, and every builder
buffer of the dfi tree went one size up.

At the first tree the DFI outputs had +43.3 ps (columns alone: +29.8 ps)
and the insertion at the output registers was 179.0 / 191.5 / 203.3 ps.
Routed, the flow's extraction read +57.2 ps, and every dfi class passed
(``dfi_rst_n`` in ``shift`` +171.3 ps). Sign-off of the grade::

    PASS  slack        63 of 63 items passed, 142 s
    PASS  clocks       24 of 24 items passed
    setup_slack_ns=0.055876 hold_slack_ns=0.00978 cell_power_mw=19.097
    SIGNOFF FAIL lugger_wdp_10667 (not signed off): 27 passed; failed: rebuilt, goals, record

The goal failed was the standard-cell power, 19.10 mW against 18.5 mW: the
336 SDFHx4 SLVT registers took 1.48 mW, 4.4 uW each against 0.68 uW for
an average register. Mutant 16 (bit 4 of the address of SC0's first
metadata macro stuck at 0) passed every run at 750 ps; test=conflicts
catches it at 937.5 ps, so the grade's configuration runs that case at
937.5 ps too, and then every mutant was caught (R59).

R58 Own leaves for the output registers
=======================================

The insertion stayed 21 ps over the plan's 170 ps, because the builder's
tree below the controller keeps four stages for the 1,643 dfi registers.
The output registers now hang in runs of 12 on leaf buffers of their own
(BUFx6f), fed two levels above the leaf that clocked them, which takes one
stage out of their clock path and none out of the rest of the domain.
Sign-off holds each register on a port path within 5% of the period
(37.5 ps) of the mean arrival of its clock, so they cannot move further
ahead.

At the first tree the insertion at the output registers was 149.4 /
159.3 / 172.2 ps and the DFI outputs +90.8 ps, with the domain's mean at
187.5 ps. This run was made with 4 threads, and sign-off's clocks and
slack checks passed on its routed layout (setup +84.2 ps, hold +10.6 ps,
every port register inside its window).

R59 Reset line and smaller output registers
===========================================

The dfi reset synchronizer's bypass gate moved beside the ``dfi_rst_n``
pin and drives a line of buffers on the strip's middle line, one for each
24 um stretch that holds reset loads. The first-level reset loads, gates
that merge the reset into each register's next state, lie in the two
stretches south of the pin, so the line has two buffers.

The SDFHx4 register had no load to drive. SDFHx1 in SLVT has the same
clock-to-output delay at a light load (40.7 ps against 40.4 ps at SS) and
less clock pin capacitance, and INVx2 drives the port buffer. The register's
QN also drives the wire to its scan neighbour (10.6 fF), which costs the
small cell about 40 ps there. Sign-off of the grade on this layout::

    PASS  slack        63 of 63 items passed
    PASS  power        6 of 6 items passed
    PASS  clocks       24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    setup_slack_ns=0.054098 hold_slack_ns=0.007624 cell_power_mw=18.377

This is the layout of release 3.0: the release run R60 rebuilt it from a
clean checkout, and its final DEF and netlist equal R59's byte for byte.
Timing by class on R60's build of it gave, at the first tree and on the
routed layout (flow extraction):

============================== =============== ============== ======================================================
Class                          First tree (ps) Routed (ps)    Worst path, routed
============================== =============== ============== ======================================================
DFI outputs                    +23.0           +54.6          ``u_sequencer_1.dfi_wrdata[54]`` to ``dfi1_wrdata[54]``
Issue decision                 +293.2          +301.1         ``u_issue_control.issue_1`` to itself
FIFO read mux to burst         +125.3          +113.1         ``u_fifo_0.read_select[5]`` to ``burst_data[1][73]``
Gray pointer to empty flag     +163.5          +84.6          ``u_fifo_1.u_read_pointer_sync.stage_2[1]`` to ``lost_step_q[1]``
Crossing core to dfi           +376.7          +338.3         ``u_fifo_0.g_entry[0].storage[93]`` to ``burst_data[0][93]``
Crossing dfi to core           +554.5          +555.5         ``u_fifo_1.read_gray[2]`` to its synchronizer
``dfi_rst_n`` bound (capture)  -0.7            +189.2         ``dfi_rst_n`` to ``u_sequencer_0.dfi_wrdata[86]``
``test_occ_dfi`` bound         +477.6          +564.6         ``test_occ_dfi`` to ``u_occ_enable_sync.stage_1``
============================== =============== ============== ======================================================

The insertion at the output registers was 156.6 / 162.4 / 169.3 ps at the
first tree and 152.3 / 157.5 / 163.3 ps routed. Before repair, the
``dfi_rst_n`` bound missed by 0.7 ps at one output register at the far end
of the column, which the line does not reach (its loads stop 36 um south
of the pin); repair mends it.

================================ ========= ========= ========= =========
Figure (SS unless named)         R56       R57       R58       R59
================================ ========= ========= ========= =========
DFI outputs, first tree (ps)     -81.9     +43.3     +90.8     +23.0
Insertion, output registers      215.0     191.5     159.3     162.4
(mean, first tree, ps)
Worst setup, sign-off (ps)       --        +55.9     +84.2     +54.1
Hold at FF, sign-off (ps)        --        +9.8      +10.6     +7.6
Cell power at TT (mW)            --        19.10     --        18.38
================================ ========= ========= ========= =========

In R57 and R59 the worst setup path at sign-off is a DFI output.

Findings
========

- The DFI output closes in the layout, without an RTL change, so the square
  slot keeps its layout. The +20 ps target at the first routed run was met
  in each of R57 to R59.
- The insertion target of 170 ps at the first tree was met for the mean
  (162.4 ps) and for each output register (169.3 ps at most) in R59. The
  rest of the domain keeps the builder's four stages (mean 187.5 ps at the
  first tree of R58), since the sign-off window about the mean allows the
  output registers only 37.5 ps ahead of it.
- Not done: the reset line carries only the first level of the reset's
  fan-out, whose cells placement leaves beside the old place of the bypass
  gate, so it does not reach the far ends of the strip; the deeper fan-out
  is buffered by repair, which brings the bound from -0.7 ps at the first
  tree to +189.2 ps routed. The scan link from each output register's QN
  was not moved off the data net.
