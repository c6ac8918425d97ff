..
   ===========================================================================
   integration.rst -- LUGGER-WDP notes for chip integration
   ===========================================================================

=====================================
LUGGER-WDP Integration Notes
=====================================

1 Description
=============

LUGGER-WDP is the write-data packer of one x24 LPDDR6 channel, and the SoC
places four instances of it, one per channel. Each instance takes sectors,
metadata and write commands from the scheduler of its channel on the west
edge and drives the DFI 5.1 write interface of both sub-channels into the
abutted PHY on the east edge. The register port and the test controls are on
the south edge. The block is one flat hard macro in the ASAP7 kit with eight
SRAM macros inside.

The functions, registers and port timing are specified in the LUGGER-WDP
Write-Data Packer specification and the LUGGER-WDP Interface. This document
gives what the integrator needs from them and the figures of the layout as
built. Every figure names the run that gave it. Run R43 is the current
layout, release 2.0. It serves two speed grades, ``core_clk`` at 1,000 MHz
and at 1,200 MHz (section 3.3), and is built at 1,200 MHz with a new RTL,
power grid and spare plan. Release 1.4 is commit ``3189c5d`` (runs R36 and
R37), release 1.3 is commit ``690bffb``, release 1.2 is commit ``8a2bd75``,
release 1.1 is commit ``2f8309f`` and release 1.0 is commit ``5dc559a``.
The outline, the pins and the abstract of R43 equal those of release 1.4,
so either grade fits the same slot beside the same PHY. Release 2.1 adds a
square slot of the same design, with its own outline, pins, abstract and
sign-off configurations, whose figures come from runs R46 to R51. The tall
slot stays the layout of release 2.0.

2 Outline and pins
==================

Sections 2.1 to 2.5 give the tall slot, 1.6 times as tall as wide, and
sections 2.6 to 2.8 the square slot. Each interface lies on the same edge
in both.

2.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner of the
die, as the following table gives.

=============================== ======================================== ======
Item                            Value                                    Source
=============================== ======================================== ======
Die                             156.708 x 156.6 um, 24,540.5 um2         R51
Core                            152.388 x 152.28 um, 23,205.6 um2        R51
Core utilization, routed        54.3%, as sign-off counts it             R51
Placed cells, no fill or taps   31,206                                   R51
Routed wire                     310 mm                                   R51
Spare cells                     788 in 49 islands                        R51
SRAM macros                     four 64x256 and four 64x28               R51
Signal routing layers           M2 to M7                                 R51
Supply pins                     VDD and VSS, M7 straps                   R51
=============================== ======================================== ======

Each instance stands with its east edge against the PHY, with the
``dfi0_`` pins of SC0 in the north half of that edge, the ``dfi1_`` pins of
SC1 in the south half and ``dfi_clk`` and ``dfi_rst_n`` between them. The
streams enter in the middle 95.6 um of the west edge. ``core_clk``,
``core_rst_n`` and ``shift_clk`` enter at the south-west corner, and the
test pins, ``cfg_clk`` and the register port lie on the south edge between
5.0 and 43.5 um from the corner. The supply pins are M7 straps of 0.544 um
at a pitch of 10.8 um over the whole core height, as in the tall slot.

The released abstract of the square slot is ``views/lugger_wdp_square.lef``,
and sign-off fails a layout whose abstract differs from it. The cell and its
LEF macro are named ``lugger_wdp`` in both slots, so an SoC reads the
abstract of its own slot only. The square slot is signed off with
``signoff/lugger_wdp_square.toml`` at 1,000 MHz and
``signoff/lugger_wdp_square_1200.toml`` at 1,200 MHz, whose locked limits
equal those of the tall slot. ``make SLOT=square views`` writes its hand-off
views to ``build/square/views/`` under the name ``lugger_wdp_square`` in
place of ``lugger_wdp`` (section 9.1).

The following table gives the figures of the sign-off of release 2.1
(run R51) for the square slot at both grades, beside those of the tall
slot (run R43, which R51 rebuilt byte for byte).

=============================================== ============= ============= ============= =============
Figure                                          Square 1,000  Square 1,200  Tall 1,000    Tall 1,200
=============================================== ============= ============= ============= =============
Setup at SS, worst                              +161.7 ps     +58.3 ps      +115.3 ps     +56.1 ps
Hold at FF, worst                               +8.5 ps       +8.5 ps       +10.2 ps      +10.2 ps
``core_clk`` insertion from its pin, SS         310.7 ps      310.7 ps      324.6 ps      324.6 ps
``core_clk`` skew                               54.1 ps       54.1 ps       69.1 ps       69.1 ps
Farthest port register from its mean            11.5 ps       11.5 ps       13.9 ps       13.9 ps
Static IR drop, worst rail                      1.30%         1.32%         1.30%         1.55%
Standard-cell power, workload, TT               14.49 mW      15.40 mW      14.68 mW      15.60 mW
=============================================== ============= ============= ============= =============

2.7 Square slot pins
--------------------

The pins of the square slot keep the groups, bit order, layers and shapes of
section 2.3 on the segments of section 7.7.5 of the LUGGER-WDP Write-Data
Packer specification: the stream pins at 0.288 um centred on the west edge,
each DFI half at 0.432 um, and the register, scan and test pins at
0.336 um between the corner pins and SC1's pair. Positions are given as in
section 2.3. The following table is generated by ``make SLOT=square
pin-table`` from the final DEF of the square slot and is not edited by hand.

.. pin table start (square)

=============================================== ===== ===== ==== ======= ======= ===== ===================================
Group                                           Edge  Layer Pins First   Last    Pitch Bit order
=============================================== ===== ===== ==== ======= ======= ===== ===================================
``sec_data``                                    West  M4    256  30.636  104.076 0.288 bit 0 first
``sec_index``                                   West  M4    8    104.364 106.380 0.288 bit 0 first
sec_valid, sec_ready                            West  M4    2    106.668 106.956 0.288 as listed
``meta_data``                                   West  M4    30   107.244 115.596 0.288 bit 0 first
meta_valid, meta_ready                          West  M4    2    115.884 116.172 0.288 as listed
``cmd_data``                                    West  M4    32   116.460 125.388 0.288 bit 0 first
cmd_valid, cmd_ready                            West  M4    2    125.676 125.964 0.288 as listed
``dfi0_cs``                                     East  M4    8    82.380  85.404  0.432 bit 0 first
``dfi0_address``                                East  M4    56   85.836  109.596 0.432 by lane, bit 7p + lane, p = 0 to 7
``dfi0_wrdata_en``                              East  M4    8    110.028 113.052 0.432 bit 0 first
``dfi0_wrdata``                                 East  M4    96   113.484 154.524 0.432 by lane, bit 12p + lane, p = 0 to 7
dfi_clk, dfi_rst_n                              East  M4    2    78.012  78.588  0.576 as listed
``dfi1_cs``                                     East  M4    8    74.220  71.196  0.432 bit 0 first
``dfi1_address``                                East  M4    56   70.764  47.004  0.432 by lane, bit 7p + lane, p = 0 to 7
``dfi1_wrdata_en``                              East  M4    8    46.572  43.548  0.432 bit 0 first
``dfi1_wrdata``                                 East  M4    96   43.116  2.076   0.432 by lane, bit 12p + lane, p = 0 to 7
shift_clk, core_rst_n, core_clk                 South M5    3    1.932   3.084   0.576 as listed
test_mode, scan_en, test_occ_core, test_occ_dfi South M5    4    5.436   6.444   0.336 as listed
``scan_in``, ``scan_out``                       South M5    32   6.780   17.196  0.336 bit n of each in turn
cfg_rst_n, cfg_clk, reg_req, reg_write          South M5    4    17.532  18.540  0.336 as listed
``reg_addr``                                    South M5    8    18.876  21.228  0.336 bit 0 first
``reg_wdata``                                   South M5    32   21.564  31.980  0.336 bit 0 first
reg_ack                                         South M5    1    32.316  32.316  --    as listed
``reg_rdata``                                   South M5    32   32.652  43.068  0.336 bit 0 first
=============================================== ===== ===== ==== ======= ======= ===== ===================================

.. pin table end (square)

2.8 Square slot spare cells
---------------------------

The square slot holds 788 spare cells in 49 fixed islands, with 99.0 um2 of
cell area. The islands hold the cells of section 2.5, and the two grid
islands nearest the ``cmd_`` pins, ``core20`` and ``core26``, hold a third
NOR2 and a second AO22. The following table gives the islands by region in
run R48.

========== ======= ===== ==========================================================
Region     Islands Cells Place
========== ======= ===== ==========================================================
dfi        13      208   Along the middle of the dfi strip, every 12 um
core       30      484   A 24 um grid over the rest of the core, in the west
                         region, the band between the macro rows, the channels
                         between the macros and at the west edge of the strip.
                         ``core20`` and ``core26`` hold 18 cells each.
cmd        1       16    Beside the ``cmd_`` pins
reg        1       16    Beside the ``reg_`` pins
count      4       64    At each status counter group: ``count00`` TAG_MISMATCH_COUNT,
                         ``count01`` POISON_COUNT, ``count02`` REFUSED_COUNT,
                         ``count03`` LOST_COUNT
========== ======= ===== ==========================================================

In run R48 every register lies within 26 um of an island (25.2 um at most),
and every status counter register within 12 um of its own island (10.9 um
at most). No spare is taken.

3 Clocks
========

3.1 Clock pins and trees
------------------------

The block has four asynchronous clocks. Each fast clock passes through its
on-chip clock controller before its tree. The following table gives the
latest arrival at a register clock pin, counted from the clock pin, and the
spread of arrivals within the tree, as measured by the project's clock tree
check of R43 in ``func`` with extracted parasitics and derates. The trees
are the same at both grades.

=============== ================= =========== ========== ============= ======== ============= ========
Clock           Source            Pin         Period     Insertion SS  Skew SS  Insertion FF  Skew FF
=============== ================= =========== ========== ============= ======== ============= ========
``core_clk``    SoC fabric PLL    South-west  1.000 ns,  324.6 ps      69.1 ps  200.7 ps      43.1 ps
                                              0.8333 ns
``dfi_clk``     PHY PLL           East        0.9375 ns  228.7 ps      38.9 ps  150.2 ps      37.0 ps
``cfg_clk``     Always-on clock   South       5.000 ns   131.7 ps      3.1 ps   83.9 ps       3.9 ps
``shift_clk``   Test controller   South-west  10.000 ns  360.1 ps      24.7 ps  222.1 ps      13.0 ps
=============== ================= =========== ========== ============= ======== ============= ========

The ``shift_clk`` row is the ``shift`` mode, in which that clock reaches
every scan flop through the clock controllers and the cfg clock mux. Its
insertion is the latest arrival, which lies in the cfg tree, and its skew is
the spread of the mean arrivals of the three trees; the dfi tree's mean
arrives 24.7 ps ahead of the cfg tree's at SS. The shift distribution
is matched at the registers of the three trees, as section 8.3 of the
LUGGER-WDP Write-Data Packer specification describes, and the spread within
each tree is the one given for ``func``. The limits are 350 ps of insertion
on ``core_clk`` and ``dfi_clk`` and 80 ps of skew in every tree.

3.2 Port budgets
----------------

Each port budget is an external delay, counted from a reference that
depends on the interface, as the following table shows.

================================ ============== ======== =========================================
Ports                            Clock          Budget   Counted from
================================ ============== ======== =========================================
``sec_``, ``meta_``, ``cmd_``    ``core_clk``   450 ps   Clock arrival at a register near the mean
``reg_``                         ``cfg_clk``    2.0 ns   Clock arrival at a register near the mean
``scan_in``, ``scan_out``        ``shift_clk``  4.0 ns   Clock arrival at a register near the mean
``dfi0_``, ``dfi1_``             ``dfi_clk``    380 ps   The ``dfi_clk`` pin
================================ ============== ======== =========================================

For the streams, the register port and scan, the SoC must deliver the clock
of the scheduler, register master or tester to its own flops at the clock
arrival of the block's port registers, which lies inside the insertion of
section 3.1. The resolved constraints of section 9.2 count each budget from
one named reference register, the one nearest the mean arrival of its clock
at that corner. Sign-off holds every port register within 5% of the period
of that mean, 50 ps on ``core_clk`` at 1,000 MHz and 41.7 ps at
1,200 MHz, and 46.9 ps on ``dfi_clk``. The clock
tree stage takes every tree buffer on the way to a port register beyond 70%
of that window to ``BUFx12f``. Each port register stands at its pin, in
the column that the pin plan gives. In R43 the farthest port register of
any clock lies 13.9 ps from its mean.

The PHY samples the DFI outputs on its own copy of ``dfi_clk`` at the pin, so
the DFI budget includes the block's insertion delay. The PHY must deliver
``dfi_clk`` to the block pin in phase with its sampling clock. The PHY's
setup time and the wire across the abutment must fit in the 380 ps.

3.3 Speed grades
----------------

In each slot one layout serves both speed grades of the SoC fabric. Only
the ``core_clk`` period differs, and with it the constraints that the SoC
reads for the block, as the following table gives. The pins, the abstract,
the registers, the programming and the controller rules are the same. The
figures in the table are those of the tall slot, and those of the square
slot are given in section 2.6.

=================================== ================================== =======================================
Item                                1,000 MHz grade                    1,200 MHz grade
=================================== ================================== =======================================
``core_clk`` period                 1.000 ns                           0.8333 ns
Sign-off configuration              ``signoff/lugger_wdp.toml``        ``signoff/lugger_wdp_1200.toml``
Sign-off configuration, square slot ``signoff/lugger_wdp_square.toml`` ``signoff/lugger_wdp_square_1200.toml``
Constraints (section 9.2)           ``lugger_wdp_1000_*.sdc``          ``lugger_wdp_1200_*.sdc``
Constraints, square slot            ``lugger_wdp_square_1000_*.sdc``   ``lugger_wdp_square_1200_*.sdc``
West budgets, in and out            450 ps                             450 ps
Port register window (5%)           50 ps                              41.7 ps
Write latency, command to FIFO      6 or 7 core cycles                 6 or 7 core cycles
Setup at SS, worst (R43)            +115.3 ps                          +56.1 ps
Hold at FF, worst (R43)             +10.2 ps                           +10.2 ps
Standard-cell power, workload, TT   14.68 mW                           15.60 mW
Static IR drop, worst rail          9.08 mV, 1.30%                     10.84 mV, 1.55%
=================================== ================================== =======================================

Only these two periods are signed off. ``dfi_clk``, ``cfg_clk`` and
``shift_clk`` are those of section 3.1 at both grades.

4 Resets
========

4.1 Each reset alone
--------------------

Each domain has its own active-low reset, asserted asynchronously and
released through a synchronizer in the block. No port takes a transfer while
the logic behind it is in reset. The following table gives the effect of
each reset alone and its minimum length, with its clock running.

=============== =============== =================================================================
Reset           Minimum length  Effect alone
=============== =============== =================================================================
``core_rst_n``  8 ``core_clk``  The three ready outputs fall at once. Staging, queues, packers
                cycles          and counters are cleared. The PHY still receives the complete
                                bursts already in the crossing FIFOs. After the release the core
                                loads the registers and runs the apply handshake, which discards
                                the entries not yet issued, and the ready outputs then rise.
``dfi_rst_n``   8 ``dfi_clk``   Every DFI output is 0 from the first ``dfi_clk`` edge, and a burst
                cycles          in progress is cut off. The core drops its ready outputs and
                                discards every half in flight, counted in LOST_COUNT. The ready
                                outputs rise again once the dfi side has applied the configuration.
``cfg_rst_n``   4 ``cfg_clk``   ``reg_ack`` falls at once. CONTROL and TIMING return to their
                cycles          reset values, while the block runs on with the values it applied
                                before.
=============== =============== =================================================================

A half discarded by a dfi reset is not sent again, so the memory controller
must treat the writes counted in LOST_COUNT as lost, up to the count's
limit of 0xFFFF (section 5.1). The PHY must not take
the DFI data as a burst while ``dfi_rst_n`` is low.

4.2 Restart
-----------

The block is started as follows.

1. Run ``core_clk``, ``dfi_clk`` and ``cfg_clk`` and hold ``test_mode``,
   ``scan_en``, ``test_occ_core`` and ``test_occ_dfi`` low.
2. Assert all three resets together for at least their minimum lengths.
3. Release them in any order.
4. Wait until STATUS bit 2 reads 1, or until ``cmd_ready`` rises.
5. Program the registers as section 5 gives.

After power-up each reset may be asserted alone or with any other, in any
cycle. After a cfg reset alone the registers read their reset values, so
software must write TIMING and CONTROL again. STATUS bit 1 shows the
efficiency mode that is in use until then.

5 Registers and mode change
===========================

5.1 Registers
-------------

The register port takes one request at a time on ``cfg_clk``, and
``reg_ack`` is high for one cycle, one cycle after the request. The
registers are listed in the following table. The LUGGER-WDP Interface gives
every field.

======= =================== ==== ========== ==============================================
Address Name                Type Reset      Fields
======= =================== ==== ========== ==============================================
0x00    CONTROL             RW   0x00000000 [0] efficiency mode
0x04    TIMING              RW   0x00000203 [4:0] burst spacing, [10:8] ``tphy_wrlat``
0x08    STATUS              RO   --         [0] update pending, [1] efficiency applied,
                                            [2] core running
0x0C    TAG_MISMATCH_COUNT  RO   0          [15:0] halves sent with a tag mismatch,
                                            saturating
0x10    POISON_COUNT        RO   0          [15:0] halves sent poisoned, saturating
0x14    REFUSED_COUNT       RO   0          [15:0] single commands refused, saturating
0x18    LOST_COUNT          RO   0          [15:0] halves discarded by a dfi reset,
                                            saturating
======= =================== ==== ========== ==============================================

From release 1.4 the four counters stop at 0xFFFF and hold there until
``core_rst_n``; in releases 1.0 to 1.3 they wrapped at 2^16. A count of
0xFFFF therefore means 65,535 events or more, and a smaller count is exact.
Software that took the difference of two reads to find the events in
between must treat a read of 0xFFFF as an overflow of that interval, and
may clear the counts only by a core reset. Once LOST_COUNT reads 0xFFFF it
no longer gives the number of lost writes, so the memory controller must
then keep its own record of the writes outstanding at each dfi reset.

5.2 Programming and mode change
-------------------------------

After the restart the block runs in normal mode with a burst spacing of 3
and a ``tphy_wrlat`` of 2. Software sets TIMING to the PHY's write latency
and the spacing of the memory, and then CONTROL to the wanted mode.

Every write to CONTROL or TIMING sends both registers to the core. When the
values differ from those applied, the core lowers ``cmd_ready``, lets every
accepted command drain to the PHY, hands the new values to the dfi side and
raises ``cmd_ready`` again. The scheduler must go on sending the sectors and
metadata of the commands that it sent before ``cmd_ready`` fell, or the
drain never ends. STATUS bit 0 falls when the core has taken the values, and
bit 1 shows the efficiency mode once it is applied. Writes during a change
join it or start another after it.

5.3 Write latency of the PHY
----------------------------

The block supports a ``tphy_wrlat`` of 1 to 4 DFI cycles, and the PHY's value
must lie in this range. At 0.9375 ns that is 0.94 to 3.75 ns, and at the
0.75 ns of a 10,667 MT/s PHY 0.75 to 3.0 ns. At 4 cycles sustained traffic
keeps each sub-channel at one burst every three DFI cycles at every
``dfi_clk`` period from 0.75 to 1.25 ns (``test=wrlat``, run R54). A written 0 is stored as 1, and 5 to 7 as 4. A
larger value would need a third burst register, as section 3.6 of the
LUGGER-WDP Write-Data Packer specification derives. The block applies a new value only between bursts,
so the PHY should change its own value while the scheduler sends no writes.

6 Controller rules
==================

The block does not check the rules of the following table, and a scheduler
that breaks one can stop its ingress or send wrong data.

=========================== ===================================================================
Subject                     Rule
=========================== ===================================================================
Sectors and commands        Every command must be followed by its sector and its metadata.
                            The sector and the command may come in either order.
Metadata                    Each sub-channel receives its metadata in the order of its command
                            halves. A pair command pops one entry in each sub-channel.
Command order               Commands of one sub-channel leave in the order of their halves.
                            The two sub-channels are not ordered against each other in normal
                            mode.
Slot reuse                  A slot is free from the core cycle after the read of its sector.
                            A sector for a held slot waits at the input and holds every later
                            sector. It may be sent only when every command sent before it
                            already has its sector, and every command whose sector follows
                            it must be sent after the command that reads the held sector.
                            Otherwise a command waiting for a sector behind the held one
                            blocks the read that would free the slot, and ingress stops.
Efficiency mode             A single command is refused but still needs its sector and
                            metadata, and is counted in REFUSED_COUNT.
Write latency               At most 7 core cycles from the registered command to its burst in
                            the crossing FIFO (6 when its read does not wait for the macro),
                            against the budget of 8, at both grades, for every command that
                            finds its sector and metadata present, its queue and packer free
                            and its FIFO with space, whatever the order of sectors. Section
                            7.2 of the LUGGER-WDP Interface gives the sending order that
                            meets these conditions.
=========================== ===================================================================

The testbench checks the bound at the ports. A command that meets the
conditions must reach its DFI command phase at most 8 core cycles and 7 DFI
cycles after the edge that accepts it (14.56 ns at 1,000 MHz, 13.23 ns at
1,200 MHz), or when the spacing counter of its sub-channel lets it go, if
that is later. The following table gives the latencies measured in the
sign-off runs of R43 at both grades, from the accepting edge to the DFI
command.

================================================================ ========== ==========
Case                                                             1,000 MHz  1,200 MHz
================================================================ ========== ==========
Isolated writes                                                  11.551 ns  10.604 ns
Worst, one macro read every 3 ns in runs of 2 to 62 sectors      12.614 ns  11.416 ns
Largest in the workload run, under any conditions                32.489 ns  33.325 ns
================================================================ ========== ==========

Ingress waits, with ``sec_ready`` low for one cycle, only when three sectors
for one 64x256 macro enter staging in consecutive cycles and a new read of
that macro finds its write buffer full. During a long run of sectors for one
macro with a read every third cycle, ingress takes 2 sectors in 3 cycles.
The throughput of the workload run was 22.756 GB/s against 22.7 GB/s at
both grades, with one sector accepted per core cycle while ``sec_valid``
was high and no ingress wait (R43). A sector reaches its macro at the
second core edge after the edge that accepts it, one edge later than in
release 1.4, which the rule of section 7.2 of the LUGGER-WDP Interface
covers.

7 Scan and at-speed test
========================

7.1 Chains
----------

Every functional flop is a scan flop, and every stage of a chain inverts.
The clock controllers and the reset synchronizers are not scanned. The
chains stay within one clock domain, as the following table gives for R43.
The spare flops are on no chain.
After the clock tree is built, each chain is stitched again leaf by leaf,
so its order differs from run to run. ``build/layout/scan_order.txt``
gives the final order.

=============== =============== ========= ================
Chains          Domain          Count     Flops per chain
=============== =============== ========= ================
0 to 11         ``core_clk``    12        700 or 701
12 to 14        ``dfi_clk``     3         544
15              ``cfg_clk``     1         126
=============== =============== ========= ================

A load of the longest chain takes 701 cycles of ``shift_clk``, 7.01 us at
100 MHz. The scan shift check of R43 passed on all 16 chains.

7.2 Shift and capture
---------------------

The test controls change only while ``shift_clk`` is low. A PLL cycle below
is a cycle of ``core_clk`` or ``dfi_clk``, whichever is slower. A test runs
as follows.

1. Raise ``test_mode`` with ``scan_en`` low. The PLL leg of each controller
   closes within 4 PLL cycles.
2. Raise ``scan_en`` at least 4 PLL cycles later and shift the chains on
   ``shift_clk``.
3. Set ``test_occ_core`` or ``test_occ_dfi`` at least 3 PLL cycles before
   ``scan_en`` falls. Only one of them is set for a capture.
4. Lower ``scan_en``. The chosen controller passes exactly two full-rate
   pulses of its PLL clock at the fourth and fifth PLL edges after the fall,
   or one edge later. Hold ``scan_en`` low for at least 6 PLL cycles.
5. Raise ``scan_en`` and shift out, then repeat from step 3.
6. Leave test mode by lowering ``test_mode`` and ``scan_en`` together from
   shift, or ``test_mode`` alone after a capture.

Through shift and capture the tester must hold the resets and the register
port inputs still, and hold the enable of a capture until the capture has
ended. ``core_clk`` and ``dfi_clk`` must run during a
capture. In test mode the register port runs on ``shift_clk`` and the reset
synchronizers are bypassed. The results of the clock controllers are given
in the LUGGER-WDP Clock Controller Results.

The controllers have no reset, so their output after power-up depends on
the power-up state for a few PLL edges. ``core_clk`` and ``dfi_clk`` must
start low, as must ``shift_clk``. With ``test_mode``, ``scan_en`` and the
capture enables held at their values, each controller's output follows
them from the edge given in the following table. The edge is counted at
the block's clock pin from the first edge after the test pins have settled
at the block's pins, one more than the count at the synchronizers of the
LUGGER-WDP Write-Data Packer specification, section 5, because the pins
take up to 0.90 ns at SS to reach the synchronizers. The figures hold for
both controllers in both slots, at every PLL period of 0.8333 ns and
longer.

=========== =========================== ================================================
Held mode   Output follows the pins     Before that, from the power-up state
=========== =========================== ================================================
func        from the 4th edge           the first 3 edges may each pass or not
shift       from the 5th edge           up to 3 PLL pulses
capture     from the 7th edge           up to 5 PLL pulses, which can include a launch
                                        and capture pair
=========== =========================== ================================================

Every pulse that a controller passes after power-up is a whole pulse of its
clock. A capture counted before the 7th PLL edge after power-up in capture
mode may be a pair started by the power-up state.

8 Power
=======

The following table gives the power of the workload run and the static IR
drop of the block at both grades, at the typical corner (0.7 V), from the
sign-off runs of R43.

=============================================== ==================== ====================
Figure                                          1,000 MHz            1,200 MHz
=============================================== ==================== ====================
Power of one instance, workload                 67.43 mW             78.65 mW
Standard cells of one instance, workload        14.68 mW             15.60 mW
Power of four instances, workload               269.7 mW             314.6 mW
Power of one instance, idle                     28.38 mW             --
Macro power in the IR analysis, per instance    30 mW                36 mW
Worst static IR drop, either rail               9.08 mV, 1.30%       10.84 mV, 1.55%
Limit of the block                              17.5 mV, 2.5%        17.5 mV, 2.5%
=============================================== ==================== ====================

The idle figure has every clock running at the periods of the 1,000 MHz
grade, the resets released and no traffic, from a netlist run of the
project's own (``make idle-power``), and leaves out the stated macro power,
which sign-off adds to the workload figure. The drop is measured from the
block's M7 supply pins, and the drop of the SoC grid up to those pins adds
to it. If the SoC holds the whole path to 2.5% of the supply, 8.4 mV at
1,000 MHz and 6.7 mV at 1,200 MHz remain for its own grid above each
instance. The macro power is the figure that the requirements set (6 mW per
64x256 and 1.5 mW per 64x28 macro), scaled by 1.2 at 1,200 MHz as a bound,
not a result of the workload.

9 Views
=======

9.1 Hand-off views
------------------

``make views`` writes the hand-off views of the final layout to
``build/views/`` and reads the constraints back (section 9.2). One layout
serves both speed grades, so every view but the constraints is the same
for both. The constraints are written once for each grade, mode and
corner. The files are listed in the following table.

=============================== ============================================ =================
File                            Contents                                     Mode and corner
=============================== ============================================ =================
``lugger_wdp.odb``              Routed database, saved by the router         All
``lugger_wdp.def``              DEF written from the routed database         All
``lugger_wdp.gds``              DEF merged with the kit's cell layouts       All
``lugger_wdp.lef``              Abstract of the routed layout, blocked on    All
                                every layer that it uses
``lugger_wdp.v``                Netlist written from the routed database     All
``lugger_wdp_SS.lib``           Timing model                                 ``func``, SS
``lugger_wdp_FF.lib``           Timing model                                 ``func``, FF
``lugger_wdp_TT.lib``           Timing model                                 ``func``, TT
``lugger_wdp_SS.spef``          Parasitics of the routed layout              SS
``lugger_wdp_FF.spef``          Parasitics of the routed layout              FF
``lugger_wdp_TT.spef``          Parasitics of the routed layout              TT
``lugger_wdp_SS.sdf``           Cell and wire delays of the routed layout    SS
``lugger_wdp_FF.sdf``           Cell and wire delays of the routed layout    FF
``lugger_wdp_G_func_SS.sdc``    Constraints, port budgets resolved           ``func``, SS
``lugger_wdp_G_func_FF.sdc``    Constraints, port budgets resolved           ``func``, FF
``lugger_wdp_G_shift_SS.sdc``   Constraints, port budgets resolved           ``shift``, SS
``lugger_wdp_G_shift_FF.sdc``   Constraints, port budgets resolved           ``shift``, FF
``lugger_wdp_G_capture_SS.sdc`` Constraints, port budgets resolved           ``capture``, SS
``lugger_wdp_G_capture_FF.sdc`` Constraints, port budgets resolved           ``capture``, FF
=============================== ============================================ =================

In the constraint files G is the grade, ``1000`` or ``1200``, and only the
``core_clk`` period and the bounds that follow it differ between the two.
The released abstract is also kept with the sources, as
``views/lugger_wdp.lef``, and sign-off fails a layout whose abstract differs
from it, so a pin that moves cannot pass unnoticed. The routed database can
be read only by the router that wrote it, and other tools take the DEF.
Each SDF file is written like the timing models, in a session of its own,
without case analysis or derates. Each timing model is written in a session of its own,
with only that corner's libraries read, from the extracted parasitics and
the ``func`` constraints without their driving cells. SS is 0.63 V at 100 C,
FF is 0.77 V at 0 C and TT is 0.7 V. The models do not cover ``shift`` or
``capture``, which are timed on the netlist, SPEF and constraints of each
mode. The kit has one set of extraction rules, so the three SPEF files come
from one extraction.

``make SLOT=square views`` writes the same views of the square slot to
``build/square/views/``, named ``lugger_wdp_square`` in place of
``lugger_wdp`` (``lugger_wdp_square.gds``, ``lugger_wdp_square_SS.lib``,
``lugger_wdp_square_1200_func_SS.sdc``). Each timing model's library takes
the name of its file, while the cell and its LEF macro stay ``lugger_wdp``.
The released abstract of the square slot is ``views/lugger_wdp_square.lef``.

9.2 Resolved constraints
------------------------

Each mode has one constraint file per corner and grade, with every sourced
piece in place, the grade's ``core_clk`` period written as a number and the
written reason of each exception kept as a comment. Each port budget counts
from the clock arrival at one named register (``-reference_pin``), the one
nearest the mean arrival of its clock at that corner, as the flow picks it
on the final layout. Sign-off picks its own reference, which can differ by
a few picoseconds.

Each file is read back on the netlist of the views and the SPEF of its
corner, in a timing session without the sign-off installation. The read-back
fails on a warning, an unknown command or an object that matches nothing,
and ``make views-readback-bad`` checks that a file with a bad exception
fails it. The following table gives the worst slacks of the read-back of
R43 at both grades.

============================ ============ =========== ============ ===========
Grade and mode               Setup, SS    Hold, SS    Setup, FF    Hold, FF
============================ ============ =========== ============ ===========
1,000 MHz, ``func``          +111.8 ps    +27.7 ps    +300.2 ps    +9.2 ps
1,000 MHz, ``capture``       +111.8 ps    +27.7 ps    +300.2 ps    +9.2 ps
1,000 MHz, ``shift``         +141.3 ps    +27.7 ps    +553.0 ps    +9.2 ps
1,200 MHz, ``func``          +51.7 ps     +27.7 ps    +199.1 ps    +9.2 ps
1,200 MHz, ``capture``       +51.7 ps     +27.7 ps    +199.1 ps    +9.2 ps
1,200 MHz, ``shift``         +118.3 ps    +27.7 ps    +465.7 ps    +9.2 ps
============================ ============ =========== ============ ===========

The read-back uses the project's own extraction and the flow's reference
registers. In R43 its worst setup slacks at SS lie 3.5 ps (1,000 MHz) and
4.4 ps (1,200 MHz) below sign-off's +115.3 and +56.1 ps, and its hold
slacks at FF 1.0 ps below sign-off's +10.2 ps.

9.3 What rests on the SRAM models
---------------------------------

The SRAM macros have a typical timing view only (0.7 V, 25 C), which the SS
and FF analyses use with a 10% derate. Every path through an SRAM is
therefore an estimate. Every port meets a register of the block with no SRAM
between them, so no arc of the timing models passes through an SRAM. The kit
has no layout of the macros, so the GDS holds them as empty cells and the
DRC and LVS of the block do not cover their inside. Their power is the
assumed figure of section 8.

10 Open items and known limits
==============================

The following table lists the open items and known limits of R43, and of
the square slot where it is named.

=========================================== ===================================================================
Item                                        State
=========================================== ===================================================================
Duty cycle from sign-off timing             42.99% of the ``core_clk`` period at 1,000 MHz and 41.59% at
                                            1,200 MHz, 44.14% of the ``dfi_clk`` period, at SS at the worse
                                            pairing of the derates, against 45%; 45.36% or more at FF. The
                                            timed controller runs give 49.32% at worst. The square slot gives
                                            the same core figures and 44.79% of the ``dfi_clk`` period. The
                                            miss stands in ``signoff/pending`` for both slots and grades.
Setup margin at 1,200 MHz                   +56.1 ps at SS, on the ``meta_data`` input path at the 450 ps
                                            budget; the slot valid lookup, the binding path of the shipped
                                            RTL at this grade (+32.0 ps in R40), no longer binds
Hold margin at FF                           +10.2 ps at both grades, and +8.5 ps in the square slot (R51)
Controller power-up                         No reset in the controllers: the output follows the test pins from
                                            the 7th PLL edge after they settle (section 7.2). Release 2.1's
                                            timed check counted edges from time zero and failed 6 runs of the
                                            square's dfi controller at SS, where ``scan_en`` reached its
                                            synchronizer after the first edge (R52). Closed in release 2.2.
Size                                        30,949 placed cells with 742 spare cells, against the plan's
                                            estimate of about 50,000, with ``FIFO_DEPTH`` at the top of its
                                            range (6). The specification states the corrected size.
Core clock controller delay                 89 ps against a budget of 70 ps (R8). The insertion of 324.6 ps
                                            still meets 350 ps.
Core clock trunk width                      0.16 um, the first wide width of the M6 and M7 width table, in
                                            place of twice the minimum
``core_clk`` skew                           69.1 ps in the tree at SS against 80 ps, since the FIFO entries
                                            have gated branches of their own. The port skew is 13.9 ps.
Standard-cell power                         14.68 mW at 1,000 MHz, 0.15 mW above release 1.4's 14.53 mW, for
                                            the syndrome stage and the predecoded slot lookup; 15.60 mW at
                                            1,200 MHz against 16.0 mW
SRAM models                                 Typical view only, with a 10% derate, so slacks through the SRAMs
                                            are estimates
``test=conflicts`` at 1,200 MHz             The reads of one sub-channel are 4 core cycles apart at 0.8333 ns
                                            (3 at 1 ns), as far apart as the DFI issues that sub-channel's
                                            bursts, so that each read meets the conditions of the latency bound.
                                            Eight placed reads meet a full write buffer at both grades.
Gray pointer assertion                      Runs in the project's own check (``make ci-gray-pointer``, and at
                                            every pair of clock periods in ``make bench-periods``), not in the
                                            testbench run of sign-off, which may not reach inside the design
=========================================== ===================================================================

The block met every check of sign-off in all three modes at SS and FF at
both grades in R43, with setup slacks at SS of +115.3 ps at 1,000 MHz and
+56.1 ps at 1,200 MHz and a hold slack of +10.2 ps at FF. Its ``record``
check compares the figures with those recorded from R43 for each grade.
