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
built. Every figure names the run that gave it. Run R13 (commit
``1b8346a``) is the current layout. Release 1.0 is commit ``5dc559a``,
whose rebuild from a clean checkout (run R14) gave the same layout and
figures.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner of the
die, as the following table gives.

=============================== ======================================== ======
Item                            Value                                    Source
=============================== ======================================== ======
Die                             124.79 x 197.10 um, 24,596.9 um2         R13
Core                            120.47 x 192.78 um, 23,225.0 um2         R13
Core utilization, routed        56.8%                                    R13
Placed cells, no fill or taps   38,983                                   R13
SRAM macros                     four 64x256 and four 64x28               R13
Signal routing layers           M2 to M7                                 R13
Supply pins                     VDD and VSS, M7 straps                   R13
=============================== ======================================== ======

No wire of the block runs above M7, so the SoC can route over it on M8 and
above. The LEF of the block blocks every layer that it uses over the whole
outline.

2.2 Placement of four instances
-------------------------------

Each instance stands with its east edge against the PHY of its channel. The
``dfi0_`` pins of SC0 lie in the north half of that edge and the ``dfi1_``
pins of SC1 in the south half, with ``dfi_clk`` and ``dfi_rst_n`` between
them. The west edge faces the scheduler, whose streams enter in the upper
half. The clock ``core_clk``, its reset ``core_rst_n`` and ``shift_clk``
enter at the south-west corner of the south edge. The register port,
``cfg_clk`` and the test pins lie further east on the south edge.

2.3 Pins by interface
---------------------

The pins of each interface lie in the spans of the following table,
measured along the edge from the south-west corner of the die in the final
DEF of R13, in the order of their first pin. East and west pins are on M4,
south pins on M5. The pin placer sets the order within a span from the
positions of the port registers, so pins of different groups can interleave
within overlapping spans.

==================== ======= ====== ===== =====================
Group                Edge    Layer  Pins  Span (um)
==================== ======= ====== ===== =====================
``cmd_``             West    M4     34    99.85 to 105.71
``sec_``             West    M4     266   101.58 to 131.63
``meta_``            West    M4     32    115.79 to 128.75
``dfi1_wrdata``      East    M4     96    12.59 to 61.45
``dfi1_wrdata_en``   East    M4     8     55.40 to 56.75
``dfi1_address``     East    M4     56    68.65 to 86.32
``dfi1_cs``          East    M4     8     69.32 to 88.33
``dfi_clk``          East    M4     1     95.63
``dfi_rst_n``        East    M4     1     95.72
``dfi0_address``     East    M4     56    101.58 to 107.34
``dfi0_cs``          East    M4     8     106.76 to 109.16
``dfi0_wrdata``      East    M4     96    106.96 to 175.88
``dfi0_wrdata_en``   East    M4     8     115.98 to 117.61
``shift_clk``        South   M5     1     3.76
``core_rst_n``       South   M5     1     3.85
``core_clk``         South   M5     1     3.95
``reg_`` inputs      South   M5     42    37.45 to 102.92
``scan_out``         South   M5     16    59.82 to 65.00
``test_occ_core``    South   M5     1     85.55
``cfg_clk``          South   M5     1     89.29
``reg_`` outputs     South   M5     33    90.35 to 97.74
``test_mode``        South   M5     1     90.92
``cfg_rst_n``        South   M5     1     92.56
``scan_en``          South   M5     1     94.76
``scan_in``          South   M5     16    103.02 to 104.46
``test_occ_dfi``     South   M5     1     104.56
==================== ======= ====== ===== =====================

2.4 Supply
----------

The block's supply pins are its M7 straps, 0.544 um wide at a pitch of
10.8 um and running over the whole core height, macros included. There are
11 VDD straps and 12 VSS straps, where the SoC grid connects. Inside the
block the grid runs on M5 and M6, and the rails on M1 and M2.

3 Clocks
========

3.1 Clock pins and trees
------------------------

The block has four asynchronous clocks. Each fast clock passes through its
on-chip clock controller before its tree. The following table gives the
latest arrival at a register clock pin, counted from the clock pin, and the
spread of arrivals within the tree, as measured by the project's clock tree
check of R13 in ``func`` with extracted parasitics and derates.

=============== ================= =========== ========== ============= ======== ============= ========
Clock           Source            Pin         Period     Insertion SS  Skew SS  Insertion FF  Skew FF
=============== ================= =========== ========== ============= ======== ============= ========
``core_clk``    SoC fabric PLL    South-west  1.000 ns   306.3 ps      34.3 ps  190.2 ps      20.7 ps
``dfi_clk``     PHY PLL           East        0.9375 ns  245.2 ps      57.2 ps  166.9 ps      50.9 ps
``cfg_clk``     Always-on clock   South       5.000 ns   110.7 ps      1.8 ps   68.8 ps       2.2 ps
``shift_clk``   Test controller   South-west  10.000 ns  364.5 ps      7.7 ps   242.0 ps      10.5 ps
=============== ================= =========== ========== ============= ======== ============= ========

The ``shift_clk`` row is the ``shift`` mode, in which that clock reaches
every scan flop through the clock controllers and the cfg clock mux. Its
insertion is the latest arrival, which lies in the dfi tree, and its skew is
the spread of the mean arrivals of the three trees. The shift distribution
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
of that mean, 50 ps on ``core_clk`` and 46.9 ps on ``dfi_clk``. The clock
tree stage takes every tree buffer on the way to a port register beyond 70%
of that window to ``BUFx12f``. In R13 the farthest port register of any
clock lies 34.2 ps from its mean.

The PHY samples the DFI outputs on its own copy of ``dfi_clk`` at the pin, so
the DFI budget includes the block's insertion delay. The PHY must deliver
``dfi_clk`` to the block pin in phase with its sampling clock. The PHY's
setup time and the wire across the abutment must fit in the 380 ps.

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
must treat the writes counted in LOST_COUNT as lost. The PHY must not take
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
0x0C    TAG_MISMATCH_COUNT  RO   0          [15:0] halves sent with a tag mismatch
0x10    POISON_COUNT        RO   0          [15:0] halves sent poisoned
0x14    REFUSED_COUNT       RO   0          [15:0] single commands refused
0x18    LOST_COUNT          RO   0          [15:0] halves discarded by a dfi reset
======= =================== ==== ========== ==============================================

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
must lie in this range. A written 0 is stored as 1, and 5 to 7 as 4. A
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
Write latency               At most 6 core cycles from the registered command to its burst in
                            the crossing FIFO, against the budget of 8, for every command that
                            finds its sector and metadata present, its queue and packer free
                            and its FIFO with space, whatever the order of sectors. Section
                            7.2 of the LUGGER-WDP Interface gives the sending order that
                            meets these conditions.
=========================== ===================================================================

The testbench checks the bound at the ports. A command that meets the
conditions must reach its DFI command phase at most 8 core cycles and 7 DFI
cycles (14.56 ns) after the edge that accepts it, or when the spacing
counter of its sub-channel lets it go, if that is later. The following table
gives the latencies measured in R13, from the accepting edge to the DFI
command.

================================================================ ========== ======
Case                                                             Latency    Source
================================================================ ========== ======
Isolated writes                                                  10.489 ns  R13
Worst, one macro read every 3 cycles in runs of 2 to 62 sectors  11.551 ns  R13
Largest in the workload run, under any conditions                29.676 ns  R13
================================================================ ========== ======

Ingress waits, with ``sec_ready`` low for one cycle, only when three sectors
for one 64x256 macro enter staging in consecutive cycles and a new read of
that macro finds its write buffer full. During a long run of sectors for one
macro with a read every third cycle, ingress takes 2 sectors in 3 cycles.
The throughput of the workload run was 22.756 GB/s against 22.7 GB/s, with
one sector accepted per core cycle while ``sec_valid`` was high and no
ingress wait (R13).

7 Scan and at-speed test
========================

7.1 Chains
----------

Every functional flop is a scan flop, and every stage of a chain inverts.
The clock controllers and the reset synchronizers are not scanned. The
chains stay within one clock domain, as the following table gives for R13.

=============== =============== ========= ================
Chains          Domain          Count     Flops per chain
=============== =============== ========= ================
0 to 11         ``core_clk``    12        645 or 646
12 to 14        ``dfi_clk``     3         544
15              ``cfg_clk``     1         126
=============== =============== ========= ================

A load of the longest chain takes 646 cycles of ``shift_clk``, 6.46 us at
100 MHz. The scan shift check of R13 passed on all 16 chains.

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

8 Power
=======

The following table gives the power of the workload run and the static IR
drop of the block, at the typical corner (0.7 V).

=============================================== =================== =============
Figure                                          Value               Source
=============================================== =================== =============
Power of one instance, workload                 76.33 mW            R13
Power of four instances, workload               305.3 mW            R13
Macro power in the IR analysis                  30 mW per instance  Requirements
Worst static IR drop, either rail               16.06 mV, 2.29%     R13
Limit of the block                              17.5 mV, 2.5%       Requirements
=============================================== =================== =============

The drop is measured from the block's M7 supply pins, and the drop of the SoC
grid up to those pins adds to it. If the SoC holds the whole path to 2.5% of
the supply, only 1.44 mV remain for its own grid above each instance, so the
SoC budget must be set with the block's 16.06 mV in it. The macro power is
the figure that the requirements set (6 mW per 64x256 and 1.5 mW per 64x28
macro), not a result of the workload.

9 Views
=======

9.1 Hand-off views
------------------

``make views`` writes the hand-off views of the final layout to
``build/views/`` and reads the constraints back (section 9.2). The files
are listed in the following table.

============================== ============================================ =================
File                           Contents                                     Mode and corner
============================== ============================================ =================
``lugger_wdp.odb``             Routed database, saved by the router         All
``lugger_wdp.def``             DEF written from the routed database         All
``lugger_wdp.gds``             DEF merged with the kit's cell layouts       All
``lugger_wdp.lef``             Abstract of the routed layout, blocked on    All
                               every layer that it uses
``lugger_wdp.v``               Netlist written from the routed database     All
``lugger_wdp_SS.lib``          Timing model                                 ``func``, SS
``lugger_wdp_FF.lib``          Timing model                                 ``func``, FF
``lugger_wdp_TT.lib``          Timing model                                 ``func``, TT
``lugger_wdp_SS.spef``         Parasitics of the routed layout              SS
``lugger_wdp_FF.spef``         Parasitics of the routed layout              FF
``lugger_wdp_TT.spef``         Parasitics of the routed layout              TT
``lugger_wdp_func_SS.sdc``     Constraints, port budgets resolved           ``func``, SS
``lugger_wdp_func_FF.sdc``     Constraints, port budgets resolved           ``func``, FF
``lugger_wdp_shift_SS.sdc``    Constraints, port budgets resolved           ``shift``, SS
``lugger_wdp_shift_FF.sdc``    Constraints, port budgets resolved           ``shift``, FF
``lugger_wdp_capture_SS.sdc``  Constraints, port budgets resolved           ``capture``, SS
``lugger_wdp_capture_FF.sdc``  Constraints, port budgets resolved           ``capture``, FF
============================== ============================================ =================

The routed database can be read only by the router that wrote it, and other
tools take the DEF. Each timing model is written in a session of its own,
with only that corner's libraries read, from the extracted parasitics and
the ``func`` constraints without their driving cells. SS is 0.63 V at 100 C,
FF is 0.77 V at 0 C and TT is 0.7 V. The models do not cover ``shift`` or
``capture``, which are timed on the netlist, SPEF and constraints of each
mode. The kit has one set of extraction rules, so the three SPEF files come
from one extraction.

9.2 Resolved constraints
------------------------

Each mode has one constraint file per corner, with every sourced piece in
place and the written reason of each exception kept as a comment. Each port
budget counts from the clock arrival at one named register
(``-reference_pin``), the one nearest the mean arrival of its clock at that
corner, as the flow picks it on the final layout. Sign-off picks its own
reference, which can differ by a few picoseconds.

Each file is read back on the netlist of the views and the SPEF of its
corner, in a timing session without the sign-off installation. The read-back
fails on a warning, an unknown command or an object that matches nothing,
and ``make views-readback-bad`` checks that a file with a bad exception
fails it. The following table gives the worst slacks of the read-back of
R13.

=========== ============ =========== ============ ===========
Mode        Setup, SS    Hold, SS    Setup, FF    Hold, FF
=========== ============ =========== ============ ===========
``func``    +63.9 ps     +23.9 ps    +248.2 ps    +7.8 ps
``capture`` +63.9 ps     +23.9 ps    +248.2 ps    +7.8 ps
``shift``   +159.2 ps    +23.9 ps    +545.9 ps    +6.4 ps
=========== ============ =========== ============ ===========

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

The following table lists the open items and known limits of R13.

=========================================== ===================================================================
Item                                        State
=========================================== ===================================================================
Size                                        38,983 placed cells against the plan's estimate of about 50,000,
                                            with ``FIFO_DEPTH`` at the top of its range (6). The specification
                                            states the corrected size.
Pin positions on the east and west edges    Set by the pin placer of each run, so they can move when the
                                            layout is run again. A pin order agreed with the PHY is not yet
                                            part of the floorplan.
Core clock controller delay                 89 ps against a budget of 70 ps (R8). The insertion of 306.3 ps
                                            still meets 350 ps.
Core clock trunk width                      0.16 um, the first wide width of the M6 and M7 width table, in
                                            place of twice the minimum
``dfi_clk`` skew                            57.2 ps in the tree at SS against 80 ps. The port skew is 34.2 ps
                                            against 46.9 ps.
Hold margin at FF                           +7.6 ps
IR drop                                     2.29% against 2.5%, which leaves the SoC grid little (section 8)
SRAM models                                 Typical view only, with a 10% derate, so slacks through the SRAMs
                                            are estimates
Hold cells                                  3,582 hold cells (9.21% of the placed cells), of which 2,025 are
                                            needed in no mode at the end of the flow
Gray pointer assertion                      Runs in the project's own check (``make ci-gray-pointer``), not in
                                            the testbench run of sign-off, which may not reach inside the
                                            design
Mutant 94                                   Caught by a sweep lined up on the status refresh period of the
                                            register port, so the catch depends on that period
Duty cycle through the controller cells     Not measured. The controller runs have no cell delays.
=========================================== ===================================================================

The block gave SIGNOFF PASS in all three modes at SS and FF in R13, with a
setup slack of +68.2 ps at SS and a hold slack of +7.6 ps at FF.
