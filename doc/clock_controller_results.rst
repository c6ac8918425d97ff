..
   ===========================================================================
   clock_controller_results.rst -- LUGGER-WDP clock controller results
   ===========================================================================

=====================================
LUGGER-WDP Clock Controller Results
=====================================

1 Controllers
=============

Each fast domain of LUGGER-WDP has an on-chip clock controller, ``u_core_clock``
on ``core_clk`` and ``u_dfi_clock`` on ``dfi_clk``. Both are instances of one
RTL module with a shift leg on ``shift_clk``, a PLL leg on the domain clock
and an OR gate joining them, as section 5 of the LUGGER-WDP Write-Data Packer
specification describes. The specification's limits for each controller are
exactly two full-rate pulses per capture and no pulse under 45% of the period
across every mode change.

The results below come from the clock controller testbench, from a formal
proof and from the timer. The testbench was run on the RTL, which has been
unchanged since commit ``5914b4f``, on the controllers' cells cut from the
final netlist without delays, and on the same cells with the clock tree
paths below them, timed with SDF at SS and at FF. The timer gives the duty
cycle at every register clock pin in each mode at both corners. The
figures of the tall slot's netlist, with and without SDF, come from the
release run R60, on the layout of release 3.0, which serves the 1,000 MHz,
1,200 MHz and 10,667 MT/s grades and is built with ``core_clk`` at
833.3 ps and ``dfi_clk`` at 750 ps. Those of the square slot come from runs
R52 and R54, on its layout of release 2.1 (run R50), which later releases
keep and which serves the 1,000 and 1,200 MHz grades. The timer figures of sections 3.5
and 3.6 come from the tall slot in run R60. Every run of the testbench is
made at the PLL periods of the slot's grades.

2 Method
========

2.1 Testbench
-------------

The testbench drives the controller with ideal clocks, ``core_clk`` at
1.000 ns or ``dfi_clk`` at 0.9375 ns and ``shift_clk`` at 10 ns, and changes
``test_mode``, ``scan_en`` and the capture enable in the order of section 3.4
of the LUGGER-WDP Interface. It names the source of every rising edge at the
controller output and checks every high and low phase against 45% of the
period of its source. A low phase next to a PLL pulse is held to the PLL
period. A high phase above 55% also fails, because it would show a merged
pulse.

A run starts from power-up in ``func``, ``shift`` or ``capture``. It then
goes four times through a functional window, the entry into test mode, a
shift, eight captures each followed by a shift, and the return to functional
mode. The four rounds cover ``shift_clk`` stopped outside shift and running
throughout, each with the capture enable set and cleared.

Power-up follows a fixed order. With both clocks low and the test pins
unknown, the testbench loads each of the controller's nine flops with a
value drawn from the flop's RTL name and a start seed, or leaves them all
unknown. It then drives the pins of the start mode and starts ``pll_clk``
1 to 1,000 ps later. It watches the D and CLK pins of the first stage of
each synchronizer and takes as edge 1 the first ``pll_clk`` edge at which
every first stage samples its pin. ``clk_out`` must be known from edge 6,
the bound of section 5 of the specification, and the checks of the windows
start a quarter period later. From edge 6 to the end of the run every
change of ``clk_out`` enters a signature with its time. Each controller
and PLL period has 81 runs: three start modes, three stimulus seeds and,
for each seed, an unknown start and eight drawn start states. The runs of
one seed share every stimulus time, so their signatures must be equal. A
copy of the controller with a third ``scan_en`` synchronizer stage, which
follows the pins one edge later, fails this check.

Every window of a run prints one ``WINDOW`` line with its pulse counts and
its shortest phases, and the check folds these lines into the table of
section 3. A pulse is counted in the window in which it rises. The shortest
phases are given as a percentage of the period that each is held to. The
``Allowed`` column is the PLL pulse count that the testbench accepts in the
window, and ``Shift`` is the count of ``shift_clk`` pulses, which must equal
the ``shift_clk`` edges of the window. A window without a pulse shows ``--``.

2.2 Netlist cut
---------------

The netlist cut holds every cell named after the controller and every cell
in the cones of their inputs, followed back to the block ports. It therefore
contains the clock tree and port buffers in front of the controller. Without
SDF the cells run on the kit's own cell models without timing, so that run
checks the function of the cells as placed and routed (gating, legs,
synchronizers and window) and not their delays.

2.3 Timed runs
--------------

The delays come from one SDF file per corner, written from the final DEF
and its extracted parasitics in a session that holds only that corner's
libraries. Both files are hand-off views (``lugger_wdp_SS.sdf`` and
``lugger_wdp_FF.sdf``). They are written without a mode's case analysis,
under which every arc from a constant pin would hold 0, and without the 5%
derate.

For a timed run the cut also holds the clock tree from the controller output
to the clock pins of two registers below it. These are the earliest and the
latest register by their late rise arrival in ``func`` at the corner of the
run, as the sign-off timer gives it with extracted parasitics and derates.
Functional clock gates on these paths are held open, because their enables
come from logic outside the cut. The two registers keep their clock pin
alone. The SRAM clock pins have no simulation model and are covered by the
duty cycle check of section 2.4 only. The SDF is cut down to the cells of
the cut and the wires between them, with the block ports renamed to the
ports of the cut.

The kit's cell models hold a specify block in every logic cell, with zero
path delays, so SDF annotates them as they are and the project keeps no
timed models of its own. The simulator annotates the late delays of the
file. It matched every cell of both cuts at both corners and applied every
path and wire row, and a run in which a row is left over fails. The
annotated delays agreed with the timer where they were compared, on the
layout of run R28. There the core controller output rose 83.0 ps after
``pll_clk`` at SS, and the timer's late arrival was 87.2 ps, which is the
same delay with the 5% derate. Timing checks are off,
because the synchronizers sample pins that change at any time. The flops run
without the 10 ps output delay that the untimed models add. The start
state is loaded through each flop's own D and CLK pins, by name, on every
cut, with or without delays. Every run is four-state, so a synchronizer
whose D pin is still unknown at a clock edge, because a pin has not yet
crossed its repeaters, turns unknown. The simulator's options for these
runs are given in the README of the tools folder.

With delays a pulse leaves the controller after its clock edge, so the
testbench credits each pulse to the leg whose gated clock rose last, at
most half a PLL period earlier. The two register clock pins are read inside
the registers, behind their wire delay. Each of their pulses is the one that
last rose at the controller output, and its high and low phases are held to
the limits of the output. The pulse counts, the capture spacing and every
other check of section 2.1 are kept.

2.4 Duty cycle from timing
--------------------------

A script on the routed layout (final DEF and extracted parasitics) gives the
duty cycle at every register clock pin of ``core_clk``, ``dfi_clk`` and
``shift_clk``, SRAM clock pins included, for each mode and corner in a
session of its own. Each mode's constraints select the clocks through case
analysis. ``shift_clk`` therefore reaches every scan flop in ``shift`` only,
and the cfg domain in ``capture``. In ``shift`` the PLL clocks reach only
the controllers' own flops, and in ``func`` ``shift_clk`` reaches no
register.

The shortest high phase at a pin is half the period plus the early fall
latency less the late rise latency. The shortest low phase is half the
period plus the early rise latency less the late fall latency. The early
and late latencies carry the 5% derates of the constraints, and no
pessimism is removed between the rising and the falling edge, although
both take the same path. A phase under 45% of the period fails, and so does
a pin whose arrivals cannot be read or a mode in which an expected clock
reaches no register.

3 Results
=========

3.1 RTL
-------

``make ci-clock-controller`` runs each controller at PLL periods of 833.3
and 1,000 ps, and the dfi controller also at its own 937.5 ps and at the
750 ps of the 10,667 MT/s DFI grade, 81 runs at each, 486 in all. All 486
passed on the RTL in run R54 (405 at the first four periods in run R52),
and the three broken copies of the controller that the project keeps as
test cases failed. The following table gives the columns of the core
controller at 1,000 ps and the dfi controller at 937.5 ps. At the other
periods every row is the same but for the pulse counts of three windows,
all within their allowed ranges: the functional window with ``shift_clk``
running and the enable cleared, and func after shift and after capture
from power-up, where the dfi controller at 937.5 ps gave 11 and 21 and the
other columns 10 to 11 and 20 to 21.

======================================== ========= === ========== ======= =========== ====== ====== ======= =========== ====== ====== ====== ======
Case                                     shift_clk occ Allowed    Windows core pulses High % Low %  Windows dfi pulses  High % Low %  Shift  Errors
======================================== ========= === ========== ======= =========== ====== ====== ======= =========== ====== ====== ====== ======
func                                     stopped   1   9 to 11    81      10 to 11    50.00  50.00  81      10 to 11    50.00  50.00  0      0
test_mode rise                           stopped   1   0 to 4     81      2           50.00  50.00  81      2           50.00  50.00  0      0
pll leg closed                           stopped   1   0          81      0           --     --     81      0           --     --     0      0
shift after func                         stopped   1   0          81      0           50.00  50.00  81      0           50.00  50.00  4      0
capture                                  stopped   1   2          648     2           50.00  50.00  648     2           50.00  50.00  0      0
shift after capture                      stopped   1   0          648     0           50.00  50.00  648     0           50.00  50.00  4      0
shift to func                            stopped   1   0 to 4     81      2 to 3      50.00  50.00  81      2 to 3      50.00  50.00  0      0
func after shift                         stopped   1   19 to 21   81      20 to 21    50.00  50.00  81      20 to 21    50.00  50.00  0      0
func                                     stopped   0   9 to 11    81      10 to 11    50.00  50.00  81      10 to 11    50.00  50.00  0      0
test_mode rise                           stopped   0   0 to 4     81      2           50.00  50.00  81      2           50.00  50.00  0      0
pll leg closed                           stopped   0   0          81      0           --     --     81      0           --     --     0      0
shift after func                         stopped   0   0          81      0           50.00  50.00  81      0           50.00  50.00  4      0
capture                                  stopped   0   0          648     0           --     --     648     0           --     --     0      0
shift after capture                      stopped   0   0          648     0           50.00  50.00  648     0           50.00  50.00  4      0
shift to func                            stopped   0   0 to 4     81      2 to 3      50.00  50.00  81      2 to 3      50.00  50.00  0      0
func after shift                         stopped   0   19 to 21   81      20 to 21    50.00  50.00  81      20 to 21    50.00  50.00  0      0
func                                     running   1   9 to 11    81      10 to 11    50.00  50.00  81      10 to 11    50.00  50.00  0      0
test_mode rise                           running   1   0 to 4     81      2           50.00  50.00  81      2           50.00  50.00  0      0
pll leg closed                           running   1   0          81      0           --     --     81      0           --     --     0      0
shift after func                         running   1   0          81      0           50.00  50.00  81      0           50.00  50.00  4      0
capture                                  running   1   2          648     2           50.00  50.00  648     2           50.00  50.00  0      0
shift after capture                      running   1   0          648     0           50.00  50.00  648     0           50.00  50.00  4      0
shift to func                            running   1   0 to 4     81      2 to 3      50.00  50.00  81      2 to 3      50.00  50.00  0      0
func after shift                         running   1   19 to 21   81      20 to 21    50.00  50.00  81      20 to 21    50.00  50.00  0      0
func                                     running   0   9 to 11    81      10 to 11    50.00  50.00  81      11          50.00  50.00  0      0
test_mode rise                           running   0   0 to 4     81      2           50.00  50.00  81      2           50.00  50.00  0      0
pll leg closed                           running   0   0          81      0           --     --     81      0           --     --     0      0
shift after func                         running   0   0          81      0           50.00  50.00  81      0           50.00  50.00  4      0
capture                                  running   0   0          648     0           --     --     648     0           --     --     0      0
shift after capture                      running   0   0          648     0           50.00  50.00  648     0           50.00  50.00  4      0
shift to func                            running   0   0 to 4     81      2 to 3      50.00  50.00  81      2 to 3      50.00  50.00  0      0
func after shift                         running   0   19 to 21   81      20 to 21    50.00  50.00  81      20 to 21    50.00  50.00  0      0
power-up in shift, shift to func         stopped   1   0 to 4     27      2 to 3      50.00  50.00  27      2 to 3      50.00  50.00  0      0
power-up in shift, func after shift      stopped   1   19 to 21   27      20 to 21    50.00  50.00  27      21          50.00  50.00  0      0
power-up in capture, capture to func     stopped   1   0 to 4     27      2 to 3      50.00  50.00  27      2 to 3      50.00  50.00  0      0
power-up in capture, func after capture  stopped   1   19 to 21   27      20 to 21    50.00  50.00  27      21          50.00  50.00  0      0
every pulse of the run                   all       all --         81      --          50.00  50.00  81      --          50.00  50.00  --     0
======================================== ========= === ========== ======= =========== ====== ====== ======= =========== ====== ====== ====== ======

3.2 Final netlist without delays
--------------------------------

``make clock-controller-netlist`` passed all 486 runs on the final netlist
of the tall slot in run R60 and on that of the square slot in run R54 (405
in run R52, before the 750 ps runs). The table printed by each run is
identical to that of the RTL in every row and column, because the runs use
the same seeds and start states and the cells run without delays. The tall
slot's cut held 14 cells of ``u_core_clock`` and 31 cells in front of them,
and 14 cells of ``u_dfi_clock`` and 55 in front of them. The square slot's
held 34 and 64 cells in front of them.

A copy of the netlist in which the two legs of the dfi controller meet in an
AND gate failed all 324 dfi runs and none of the core runs
(``make clock-controller-netlist-bad``), in each slot (the tall slot's in
run R60).

3.3 Final netlist with SDF
--------------------------

``make clock-controller-timed`` runs the controllers' cells with the tree
paths to the earliest and the latest register of each controller. The tall
slot's layout of release 3.0 is built for 750 ps, so its dfi controller is
timed at that period too, 486 runs at each corner, which all passed at SS
and FF in run R60. The square slot's layout is not built for 750 ps, and
all of its 405 runs at each corner passed in run R52. Every capture with the
enable set gave exactly two PLL pulses one period apart, and every capture
with the enable cleared gave none. Some windows at a mode change hold one
PLL pulse more or less than on the RTL, because the pulses leave the
controller later than their clock edges. The probe registers at SS are
given in the following table, with their late rise arrival.

========== ====== ===================================================== ========== ================================================= ==========
Controller Probe  Tall slot                                             Arrival    Square slot                                       Arrival
========== ====== ===================================================== ========== ================================================= ==========
core       early  ``u_fifo_1.g_entry[2].storage[297]``                  295.3 ps   ``u_packer_1.c4_meta[22]``                        276.1 ps
core       late   ``u_packer_0.c6_entry[10]``                           333.3 ps   ``u_packer_1.c5_sector[253]``                     310.7 ps
dfi        early  ``u_sequencer_1.dfi_address[18]``                     154.6 ps   ``u_sequencer_1.dfi_wrdata[84]``                  180.9 ps
dfi        late   ``u_sequencer_0.burst_data[1][95]``                   219.6 ps   ``u_sequencer_1.burst_data[1][33]``               209.0 ps
========== ====== ===================================================== ========== ================================================= ==========

The following table gives the shortest phases at the controller output
over every pulse of the 81 runs of each controller and PLL period, at both
corners, in the tall slot in run R60 and in the square slot in run R52.

========== ========= ====== ========= ======== ========= ========
Controller PLL       Slot   SS high % SS low % FF high % FF low %
========== ========= ====== ========= ======== ========= ========
core       833.3 ps  tall   50.06     49.30    50.02     49.85
core       1,000 ps  tall   50.06     49.42    50.02     49.87
dfi        750 ps    tall   50.12     49.41    50.04     49.81
dfi        833.3 ps  tall   50.12     49.47    50.04     49.83
dfi        937.5 ps  tall   50.12     49.53    50.04     49.85
dfi        1,000 ps  tall   50.12     49.56    50.04     49.85
core       833.3 ps  square 50.08     49.36    50.03     49.82
core       1,000 ps  square 50.08     49.47    50.03     49.85
dfi        833.3 ps  square 50.14     49.39    50.05     49.84
dfi        937.5 ps  square 50.14     49.46    50.05     49.86
dfi        1,000 ps  square 50.14     49.49    50.05     49.87
========== ========= ====== ========= ======== ========= ========

Every cell of the controller and the tree falls a little later than it
rises, so each PLL pulse grows by its rise and fall difference on its way
to the registers, and the shorter the period the larger that share. The
shortest phase at a controller output is the low phase of the tall slot's
core controller at 833.3 ps, 49.30% at SS. At the registers the shortest
is the low phase at the tall slot's latest dfi register
(``u_sequencer_0.burst_data[1][95]``) at 750 ps, 48.01% at SS, and at the
latest core register at 833.3 ps it is 48.24%.

A copy of the SS file in which both arcs of the dfi controller's OR gate
fall in 150 ps failed all dfi runs, 324 in the tall slot with those at
750 ps and 243 in the square slot, and none of the core runs
(``make clock-controller-timed-bad``). In the tall slot's run
at 937.5 ps from power-up in ``func`` its first errors were a PLL pulse high
for 0.5992 ns of the 0.9375 ns period (63.9%) at the controller output and
for 0.6097 ns (65.0%) at the latest register (run R60).

3.4 Power-up
------------

The controllers' flops have no reset. Section 5 of the specification bounds
their output after power-up: counting as edge 1 the first ``pll_clk`` edge
at which each synchronizer's first stage samples its settled pin,
``clk_out`` is the same for every start state from edge 6. The formal proof
(``make clock-controller-proof``) shows it by k-induction on two copies of
the RTL with unconstrained start states, free pins and free clocks. The
following table gives what it proves, and the edge one earlier at which a
cover shows the two copies still apart.

====================================================== ============ ==================
Property                                               From         Apart one edge
                                                                    earlier (cover)
====================================================== ============ ==================
First stages of the three synchronizers equal          edge 1       --
Second stages equal                                    edge 2       --
``scan_en_last`` equal                                 edge 3       --
``capture_window[0]`` equal                            edge 4       --
All nine flops and the PLL gate's enable equal         edge 5       after edge 4
PLL leg equal                                          edge 6       at edge 5
``clk_out`` equal, once ``shift_clk`` has been low     edge 6       --
Each leg high only while its clock is high             any state    --
====================================================== ============ ==================

The same proof with the pins held from power-up gives the bounds of each
start mode in section 5 of the specification: the PLL leg is the same for
every start state from edge 3 in ``func``, edge 4 in ``shift`` and edge 6
in ``capture``, and before that passes up to 2, 3 and 4 pulses. The proof
fails on the copy with a third ``scan_en`` stage, first at
``scan_en_last`` after edge 3 and at ``clk_out`` at edge 6, where one copy
passes a pulse and the other does not (``make
clock-controller-proof-bad``).

In the testbench runs of R52 the first edge sampled every pin (edge 1) in
most runs. The ``scan_en`` pin of the square slot's dfi controller crosses
12 repeater cells and reaches its synchronizer 0.897 ns after the pin at
SS, so in 18 of the 45 groups of runs at SS the first edge came too early
and edge 2 was the first. On the tall slot's layout of release 2.0 the pin
reached it in 0.655 ns, and edge 2 was the first in 9 of 45 groups at SS.
Both delays come from the timed runs, which take no derate. At FF every
group started at edge 1. On the tall slot's layout of release 3.0 (run
R60) every one of the 54 groups started at edge 1 at SS and at FF. In
every group the unknown start and the eight drawn start states gave the
same signature from the settling edge.

The bound at the block's pins holds while the path from each test pin to
its synchronizer is shorter than one PLL period. ``make test-pin-paths``
times these paths on the final layout at SS with the 5% derate, against
one period of the synchronizer's clock at the slot's fastest grade, 750 ps
for the dfi controller of the tall slot. On the tall slot's layout of run
R57 ``scan_en`` reached the dfi controller's synchronizer in 595.4 ps
(567.0 ps without derate, against the 0.655 ns of release 2.2's layout), a
margin of 154.6 ps, and ``test_mode`` and ``test_occ_dfi`` reached it in
216.1 and 140.4 ps. On the release layout (run R60) ``scan_en`` reaches it
in 546.8 ps, a margin of 203.2 ps, and ``test_mode`` and ``test_occ_dfi``
in 197.2 and 133.3 ps. Every path to the core controller takes 38.2 ps or
less against 833.3 ps.

Release 2.1 checked power-up otherwise. It drew the start state of the
timed cut in the order of the netlist's registers, drove the pins at time
zero and started ``pll_clk`` at a random point in the first nanosecond, and
required ``clk_out`` to be known from the 6th edge at the testbench's
``pll_clk``, without regard to when the pins reached the synchronizers. In
run R51 six runs of the square slot's dfi controller at SS failed that
check, which the following table records.

========= ====== ============ ================== ================== ==================
PLL       Seed   First edge   First edge at the  ``scan_en`` at     ``clk_out`` last
period                        synchronizer       its D pin          unknown
========= ====== ============ ================== ================== ==================
833.3 ps  2      0.690 ns     0.883 ns           0.897 ns           4.937 ns
833.3 ps  3      0.613 ns     0.806 ns           0.897 ns           4.860 ns
937.5 ps  2      0.690 ns     0.883 ns           0.897 ns           5.458 ns
937.5 ps  3      0.613 ns     0.806 ns           0.897 ns           5.381 ns
1,000 ps  2      0.690 ns     0.883 ns           0.897 ns           5.770 ns
1,000 ps  3      0.613 ns     0.806 ns           0.897 ns           5.693 ns
========= ====== ============ ================== ================== ==================

Traced back net by net in the waveform of each run
(``scripts/trace_unknown.py``), the unknown value at ``clk_out`` came from
the PLL gate, whose latch took an unknown enable in the low phase before
the 6th edge, from ``capture_window[1]``, which took it through the window
logic from ``scan_en_last`` (seed 2) or directly from the second stage
(seed 3), and from there back to the first stage of the ``scan_en``
synchronizer. That stage sampled its D pin at the first edge while the pin
was still unknown, because ``scan_en`` had not yet crossed its 12 repeater
cells from time zero. The unknown value then took one stage an edge and
reached ``clk_out`` as the pulse of the 6th edge, rising about 80 ps after
that edge, the controller's delay from ``pll_clk``. It lasted from edge 1
to the fall of the 6th edge's pulse, six edges, because the pins reached
the synchronizer one edge late and the controller settles five edges after
the edge that samples them. The runs with seeds 1 and 4 started
``pll_clk`` later and passed. Each failing run then also counted a high
phase of about 4.6 ns as one pulse, because the testbench judged the fall
after the unknown value against the last rise before it, at the 1st edge.
The testbench now ends a pulse at an unknown value.

The same runs also lost four or five of the nine drawn start states before
the first edge: every net starts unknown in the simulator, and a flop whose
D pin settled while its clock pin was still unknown turned unknown in the
kit's cell model. The testbench therefore now loads the start state by name
once the clock nets have settled. Run from the two start states of the
failing runs (``110000111`` and ``101110001`` in the order of the
testbench), the timed cuts of both slots passed all runs at SS and FF in
R52, the tall slot's included.

3.5 Duty cycle from timing
--------------------------

The following table was printed by ``make clock-duty`` at each grade of the
tall slot in run R60, as the shortest high and low phase in percent of the
period, at 1,000 MHz, 1,200 MHz and 10,667 MT/s from left to right. The
1,200 MHz grade shortens the ``core_clk`` period and the 10,667 MT/s grade
also the ``dfi_clk`` period. The pin named is the one with the shorter of
the two phases at 1,000 MHz.

======= ============= ====== ===== ===== ===== ===== ===== ===== ===== ======================================================================= ==============
Mode    Clock         Corner Pins  High  Low   High  Low   High  Low   Worst pin at 1,000 MHz                                                  Result
======= ============= ====== ===== ===== ===== ===== ===== ===== ===== ======================================================================= ==============
func    ``core_clk``  SS     8425  46.35 42.67 45.62 41.20 45.62 41.20 ``u_core_clock.u_test_mode_sync.stage_2$_DFF_P_``                       miss
func    ``core_clk``  FF     8425  47.55 46.06 47.06 45.27 47.06 45.27 ``u_ingress.gen_subchannel[0].gen_macro[0].buffer_data[161]$_DFFE_PP_`` pass
func    ``dfi_clk``   SS     1643  46.97 44.14 46.97 44.14 46.21 42.67 ``u_sequencer_0.burst_data[1][95]$_DFFE_PP_``                           miss
func    ``dfi_clk``   FF     1643  47.89 45.81 47.89 45.81 47.36 44.76 ``u_sequencer_0.burst_data[1][95]$_DFFE_PP_``                           miss at 10,667
shift   ``core_clk``  SS     9     49.96 42.67 49.95 41.20 49.95 41.20 ``u_core_clock.u_test_mode_sync.stage_2$_DFF_P_``                       miss
shift   ``core_clk``  FF     9     48.07 47.65 47.68 47.18 47.68 47.18 ``u_core_clock.u_test_mode_sync.stage_2$_DFF_P_``                       pass
shift   ``dfi_clk``   SS     9     49.38 44.94 49.38 44.94 49.23 43.67 ``u_dfi_clock.u_test_mode_sync.stage_1$_DFF_P_``                        miss
shift   ``dfi_clk``   FF     9     48.58 48.21 48.58 48.21 48.22 47.77 ``u_dfi_clock.u_test_mode_sync.stage_1$_DFF_P_``                        pass
shift   ``shift_clk`` SS     10178 49.59 49.18 49.59 49.18 49.59 49.18 ``u_sequencer_0.burst_data[1][95]$_DFFE_PP_``                           pass
shift   ``shift_clk`` FF     10178 49.70 49.46 49.70 49.46 49.70 49.46 ``u_sequencer_0.burst_data[1][95]$_DFFE_PP_``                           pass
capture ``core_clk``  SS     8425  46.35 42.67 45.62 41.20 45.62 41.20 ``u_core_clock.u_test_mode_sync.stage_2$_DFF_P_``                       miss
capture ``core_clk``  FF     8425  47.55 46.06 47.06 45.27 47.06 45.27 ``u_ingress.gen_subchannel[0].gen_macro[0].buffer_data[161]$_DFFE_PP_`` pass
capture ``dfi_clk``   SS     1643  46.97 44.14 46.97 44.14 46.21 42.67 ``u_sequencer_0.burst_data[1][95]$_DFFE_PP_``                           miss
capture ``dfi_clk``   FF     1643  47.89 45.81 47.89 45.81 47.36 44.76 ``u_sequencer_0.burst_data[1][95]$_DFFE_PP_``                           miss at 10,667
capture ``shift_clk`` SS     128   49.73 49.32 49.73 49.32 49.73 49.32 ``u_register_port.spacing[0]$_DFFE_PP_``                                pass
capture ``shift_clk`` FF     128   49.77 49.67 49.77 49.67 49.77 49.67 ``u_register_port.spacing[0]$_DFFE_PP_``                                pass
======= ============= ====== ===== ===== ===== ===== ===== ===== ===== ======================================================================= ==============

The check fails at SS on ``core_clk`` and ``dfi_clk`` in every mode at every
grade, and the misses stand in the project's pending list. At FF it passes
at 1,000 and 1,200 MHz, while at 10,667 MT/s ``dfi_clk`` also misses at FF
in ``func`` and ``capture``. At the shorter periods the phases are shorter
by the same loss taken from a shorter period. The shortest
``core_clk`` phase lies at the flops of the core controller, which the tree
builder balances against the registers through a chain of clock buffers,
each with one load. Taking that chain out left those flops at 49.2% at SS
(run R23) but clocked them some 250 ps ahead of the tree, which sign-off's
skew figure then counted (255 ps, run R24), so the chain stays. On the worst
``dfi_clk`` branch, through the OR gate, the tree buffers and a functional
clock gate, the fall arrives later than the rise at the register without
derates, as at both dfi registers of the timed run at SS. The worse pairing of the 5% derates, a late rise against
an early fall on the same cells, takes more from the low phase the longer
the insertion delay. Section 8.4 of the LUGGER-WDP Write-Data Packer
specification gives the cause and the tree of inverters that was tried. The
third attempt, the tree polarity inverted by script in run R31 (44.22% on
``core_clk`` at SS, not kept because it cost 34 ps of setup slack), is
recorded in the run record of R31. The timed runs of section 3.3 see the
rise and fall difference without the derates, as low phases of 49.3% to
49.6% at SS.

A constraint added to ``func`` that makes the tree cell in front of the
first ``u_sequencer_0`` register fall in 300 ps failed at FF on ``dfi_clk``
alone, with a low phase of 15.81% at 1,000 and 1,200 MHz and 7.27% at
10,667 MT/s (``make clock-duty-bad``, run R60). The case runs at FF,
because SS already fails as built. At 10,667 MT/s FF fails as built too
(44.76%), so there the case shows only the lower figure.

3.6 Against the limits
----------------------

The following table compares the runs with the specification's limits.

================================================ ============= ======================= =========================== ===========================
Limit                                            Limit value   RTL and netlist         Netlist with SDF, SS and FF Timer, SS and FF
================================================ ============= ======================= =========================== ===========================
Full-rate pulses per capture with the enable set exactly 2     2 in every capture of   2 in every capture of       --
                                                               every run, one period   every run, one period
                                                               apart                   apart
Pulses per capture with the enable cleared       0             0 in every capture      0 in every capture          --
Shortest high phase at the controller output     45% of period 50.00%                  50.06% and 50.02%           --
Shortest low phase at the controller output      45% of period 50.00%                  49.30% and 49.81%           --
Shortest high phase at the register clock pins   45% of period --                      50.85% and 50.34%           45.62% and 47.06%
Shortest low phase at the register clock pins    45% of period --                      48.01% and 48.57%           41.20% (missed) and
                                                                                                                   44.76% (missed)
Same ``clk_out`` for every start state from the  from edge 6   proved on the RTL; 54   54 of 54 groups at each     --
6th edge at the synchronizers (section 5)                      of 54 groups of runs    corner in the tall slot
                                                                                       (R60), 45 of 45 in the
                                                                                       square slot (R52)
Runs without an error                            all           486 of 486 on each view 486 of 486 at each corner   --
                                                                                       in the tall slot (R60), 405
                                                                                       of 405 in the square slot
                                                                                       (R52)
================================================ ============= ======================= =========================== ===========================

The timed phases are the worst over both slots and every PLL period, the
tall slot's in R60 and the square slot's in R52. The timer figures are
those of the tall slot in R60 over its three grades, on ``core_clk`` at
833.3 ps but for the low phase at FF, which is that of ``dfi_clk`` at
750 ps.

4 Limits of the method
======================

The controller cells and the tree paths to the earliest and the latest
register below each controller are now simulated with the delays of the
routed layout at SS and FF, through every mode change and capture of the
testbench. Every register clock pin of the three clocks is measured by the
timer in every mode at both corners, with the 5% derates. The timer's
pairing of an early and a late edge on one path is pessimistic, and it is
the figure that misses at SS, and at FF on ``dfi_clk`` at 750 ps.

The following is not measured:

- The duty cycle of the clocks at the block pins. Every run and the timer
  take ideal clocks of 50%, so any duty error of the SoC's PLLs or the
  tester adds to the figures above.
- Registers other than the two probed below each controller, in
  simulation. They are covered by the timer alone, which counts no pulses.
- Variation between the rise and the fall of one cell beyond the 5% derate,
  and the parasitics of other corners. The kit has one set of extraction
  rules, so both SDF files hold the same wires.
- The TT corner, which has neither an SDF file nor a duty cycle run.
- Metastability in the controllers' synchronizers. Timing checks are off in
  the timed runs, so a synchronizer samples the new or the old value of a
  known pin and never an unknown one. Only a pin still unknown at its D
  input after power-up makes it unknown.
- The enables of the functional clock gates on the tree paths, which the
  timed cut holds open.
- Every start state in simulation. Each seed runs nine start states, and
  the RTL's runs from an unknown state resolve an unknown condition to one
  branch, so on the RTL the formal proof, not those runs, carries the
  bound for every start state. The proof runs on the RTL with the cell
  models and no delays.
