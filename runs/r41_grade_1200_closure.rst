..
   ===========================================================================
   r41_grade_1200_closure.rst  RTL, grid and spares for the 1,200 MHz grade
   ===========================================================================

===================================================
R41 to R43 RTL, grid and spares for 1,200 MHz
===================================================

R41 to R43 took the design from the baseline of R40 to the layout of
release 2.0, one change at a time, each with 8 threads on the flow of its
commit and the constraints of the 1,200 MHz grade. R41 added the two RTL
changes (commit ``30fc0e2``), R42 the strengthened grid (``20c1ace``) and
R43 the spare islands of the status counters and the command ingress
(``6a8dac9``). Each was timed by class and by the sign-off command.

R41, the RTL changes
====================

The ECC trees were split into partial syndromes over two halves of each
check row, at most 63 inputs and six levels of XOR2 each, registered with
the data in a new syndrome stage and combined into the packer register one
cycle later (DR-27). The slot valid lookup was moved behind the input: every
sector enters the skid register with its index predecoded into a group and
a slot, and the lookup runs from there into one register, ``slot_busy``,
while ``sec_ready`` is computed one cycle ahead from the next state (DR-28).
The write latency from the registered command to the FIFO is 6 core cycles,
and 7 when a read waits for its macro, against 8. Synthesis grew by 657
flops and 189 um2 (4.4%), and by 42 clock gates, since the new registers
load only when a half advances.

The classes with the tree built and before repair (``7_scan_order``)
changed as follows, as endpoints below +50 ps and the worst slack, in
``func`` (``shift`` for the resets):

========================== ====================== ======================
Class                      R40                    R41
========================== ====================== ======================
Slot valid lookup          16, +5.9 ps            0
West input and output      2, +4.7 ps             0
ECC trees                  8, -9.2 ps             0
SRAM paths                 41, -10.4 ps           0
Other                      20, +29.5 ps           0
Resets in the test modes   42, -29.2 ps           306, -53.0 ps
========================== ====================== ======================

The reset class is the paths from ``core_rst_n`` in ``shift`` and
``capture``, where the synchronizers are bypassed, to the ready outputs and
the FIFO registers. It varies from one placement to the next (to -178.6 ps
at ``cmd_ready`` in ``capture`` in R41), since the ready gates hang on the
buffered reset net of the whole core domain, and timing repair mends it
before routing: +37.4 ps in ``capture`` and +54.1 ps in ``func`` at SS
before global routing. On the routed layout no class came below +79 ps on
the flow's extraction. The whole sign-off of the 1,000 MHz grade and the
slack check of the 1,200 MHz grade gave:

=========================== ================ ================
Figure                      1,000 MHz        1,200 MHz
=========================== ================ ================
Setup at SS, worst          +128.1 ps        +84.0 ps
Hold at FF, worst           +5.1 ps          +5.1 ps
Standard-cell power, TT     14.57 mW         --
Static IR drop              2.29%            --
=========================== ================ ================

Every other check of the 1,000 MHz grade passed but the committed abstract,
which was not built, and the record, whose figures the changes moved.

R42, the grid
=============

The static drop lay at the 64x28 macros, between the M7 pins and their M4
rails, in the few V6 cuts and narrow M6 straps over each macro. The M6
straps over every macro are now as wide as the M7 pins (0.544 um for
0.288 um), which gives 14 V6 cuts in place of 6 at each crossing and keeps
the sparse M6 pitch over the 64x256 pairs, and M5 runs every 1.35 um in
place of 2.7 um over the 64x28 macros (section 9 of the specification).
The sign-off of the 1,200 MHz grade on R42 gave::

    PASS  ir           2 of 2 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

with a worst drop of 10.8 mV (1.55%) at the grade's macro powers, where R40
had 19.2 mV (2.74%), setup +64.2 ps at SS and hold +2.8 ps at FF in
``shift`` (``scan_in[4]`` into a write buffer register of SC1), against
+11.4 ps on the flow's extraction. Its other failures were the pending
rows of ``test=conflicts``, which the new RTL no longer needs, and the
record, which had no row for the new grade yet. The sign-off of the
1,000 MHz grade on R42 was stopped by the machine's memory, since both
grades ran side by side with other runs; later runs take them one at a
time.

R43, the spare islands
======================

The four counter islands are placed right after global placement at the
middle of each counter group, found by query, and fixed before
legalization, because the counters are placed by their logic and sites
taken from one placement were 51 to 60 um off in the next. The three grid
islands within 30 um of the command ingress hold one more NOR2 and AO22
each. The layout holds 742 spares in 46 islands, every counter register
within 5.9 um of its island (``make spare-cells``). ``make signoff`` ran the
flow, the views, both configurations one after the other and the project's
checks, in 34 minutes::

    SIGNOFF FAIL lugger_wdp (not signed off): 29 passed; failed: record
    SIGNOFF FAIL lugger_wdp_1200 (not signed off): 29 passed; failed: record
    signoff-scripts: 30 passed, 2 open, 0 failed
    == open, listed in signoff/pending: clock-duty@1000 clock-duty@1200

The record failed on the figures that the new RTL and layout moved (setup
slack, cell area, latency and wire length at 1,000 MHz) and on the missing
rows of the new grade and figure. ``signoff run --record`` on each
configuration then renewed ``runs/signoff.csv`` and passed. The flow before
routing (``8_power_recovery``) had +54.1 ps in ``func`` and +37.4 ps in
``capture`` at SS in R41 and +40.0 ps in both in R43, within 5% of the
period, and every class stayed above +56 ps on the routed
layout of R43 with the flow's extraction.

The worst setup and hold path of each mode, corner and grade on sign-off's
extraction was as follows (slack in ps).

========= ======= ====== ======== ================================================== ======= ===================================================
Grade     Mode    Corner Setup    Setup path                                         Hold    Hold path
========= ======= ====== ======== ================================================== ======= ===================================================
1,000 MHz func    SS     +115.3   ``u_sequencer_0.dfi_wrdata[52]`` to its port       +27.0   ``dfi_wrdata[40]`` to ``dfi_address[47]``
1,000 MHz func    FF     +304.2   ``u_sequencer_0.dfi_wrdata[47]`` to its port       +10.2   ``dfi_wrdata[47]`` to ``dfi_wrdata[45]``
1,000 MHz shift   SS     +158.4   ``dfi_rst_n`` to ``u_fifo_0.read_select[2]``       +27.0   ``dfi_wrdata[40]`` to ``dfi_address[47]``
1,000 MHz shift   FF     +560.7   ``dfi_rst_n`` to ``u_fifo_0.read_select[2]``       +10.2   ``dfi_wrdata[47]`` to ``dfi_wrdata[45]``
1,000 MHz capture SS     +115.3   ``u_sequencer_0.dfi_wrdata[52]`` to its port       +27.0   ``dfi_wrdata[40]`` to ``dfi_address[47]``
1,000 MHz capture FF     +304.2   ``u_sequencer_0.dfi_wrdata[47]`` to its port       +10.2   ``dfi_wrdata[47]`` to ``dfi_wrdata[45]``
1,200 MHz func    SS     +56.1    ``meta_data[13]`` to ``u_meta_queue.input_data``   +27.0   ``dfi_wrdata[40]`` to ``dfi_address[47]``
1,200 MHz func    FF     +200.0   ``sec_index[1]`` to ``u_ingress.skid_member[13]``  +10.2   ``dfi_wrdata[47]`` to ``dfi_wrdata[45]``
1,200 MHz shift   SS     +124.4   ``core_rst_n`` to ``u_cmd_ingress.queue_entry``    +27.0   ``dfi_wrdata[40]`` to ``dfi_address[47]``
1,200 MHz shift   FF     +468.8   ``core_rst_n`` to ``u_cmd_ingress.queue_entry``    +10.2   ``dfi_wrdata[47]`` to ``dfi_wrdata[45]``
1,200 MHz capture SS     +56.1    ``meta_data[13]`` to ``u_meta_queue.input_data``   +27.0   ``dfi_wrdata[40]`` to ``dfi_address[47]``
1,200 MHz capture FF     +200.0   ``sec_index[1]`` to ``u_ingress.skid_member[13]``  +10.2   ``dfi_wrdata[47]`` to ``dfi_wrdata[45]``
========= ======= ====== ======== ================================================== ======= ===================================================

The hold paths are registers of ``u_sequencer_0`` on ``dfi_clk``, the same
at both grades.

Global routing of R43 ended with no overflow (0 of 4,028,885 tracks, 14.8%
used); its tightest gcells, at 120% of what detailed routing can fill, lie
along the west pin edge of SC0's 64x256 pair, where the packer's read data
leaves the macro pins, and at the east pin edge of SC1's pair, as the
congestion map shows (``runs/r43_congestion.png``). Detailed routing left
no violation. ``runs/r43_placed.png`` is the placement of R43 by unit, and
``runs/r43_ir_map.png`` the static drop of both rails at the 1,200 MHz
grade, in which the 64x28 macros stand out at 10.1 and 10.8 mV and the
standard cells stay below about 6 mV. The figures of R40 to R43 at 1,200 MHz:

========================= ============ ============ ============ ============
Figure                    R40          R41          R42          R43
========================= ============ ============ ============ ============
Setup at SS               +32.0 ps     +84.0 ps     +64.2 ps     +56.1 ps
Hold at FF                +8.1 ps      +5.1 ps      +2.8 ps      +10.2 ps
Static IR drop            2.74%        --           1.55%        1.55%
Standard-cell power, TT   15.43 mW     --           15.60 mW     15.60 mW
Placed cells              29,580       --           30,789       30,949
========================= ============ ============ ============ ============

Setup moves by tens of ps between layouts of nearly equal netlists, on paths
that the changes did not touch, and R43's worst path is now a west input
of the metadata stream, not a class of R40.
