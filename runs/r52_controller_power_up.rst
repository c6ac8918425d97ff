..
   ===========================================================================
   r52_controller_power_up.rst  Clock controller power-up, trace and bound
   ===========================================================================

==================================================
R52 Clock controller power-up, trace and bound
==================================================

Release 2.1 left the square slot's timed clock controller runs open: 6 of
the 60 runs of the dfi controller at SS failed after power-up in capture,
with ``clk_out`` still unknown about 80 ps after the 6th ``pll_clk`` edge
that the testbench allowed. R52 traced those runs on the layouts of release
2.1 (the build of R51), proved the controller's power-up bound on its RTL,
and changed the testbench and the specification. The controller RTL and
both layouts are unchanged.

Trace
=====

Each failing run was repeated with the testbench of release 2.1 (commit
``5e5e1b1``) on the square's dfi cut and SS delays, with a waveform, and
``scripts/trace_unknown.py`` followed the unknown value from ``clk_out``
back, cell by cell, reading each register at the clock edge that made it
unknown. For the run at 937.5 ps with seed 2 it printed, shortened::

     1  _11325_ unknown from 5.4576 ns: OR2x6_ASAP7_75t_SL u_dfi_clock.u_clock_or/Y, inputs before it A=0 B=x
     2  _11340_ unknown from 5.4306 ns: ICGx2_ASAP7_75t_SL u_dfi_clock.u_pll_gate.u_icg/GCLK, ... ENA=x
     3  _14723_ unknown from 3.9706 ns: OR2x4_ASAP7_75t_R _29432_/Y, inputs before it A=x B=0
     6  _04932_ unknown from 3.8069 ns: DFFHQNx1_ASAP7_75t_R u_dfi_clock.capture_window[1]$_DFF_P_/QN, ... D=x
    11  _05306_ unknown from 2.8793 ns: DFFHQNx1_ASAP7_75t_R u_dfi_clock.scan_en_last$_DFF_P_/QN, ... D=x
    15  _05305_ unknown from 1.9006 ns: DFFHQNx1_ASAP7_75t_R u_dfi_clock.u_scan_en_sync.stage_2$_DFF_P_/QN, ... D=x
    19  _05339_ unknown from 0.9617 ns: DFFHQNx1_ASAP7_75t_R u_dfi_clock.u_scan_en_sync.stage_1$_DFF_P_/QN, inputs at the CLK change at 0.8831 ns CLK=0 D=x
    20  net415 unknown from 0.0000 ns: BUFx12_ASAP7_75t_R rebuffer415/Y, inputs before it A=x
    ...
    31  net1 unknown from 0.0000 ns: INVx1_ASAP7_75t_R rebuffer1/Y, inputs before it A=x
    32  scan_en known from time zero: the unknown value above is the start value of the nets behind it, ...

All six runs end at the same cell. The testbench drove ``scan_en`` at time
zero, and the pin crosses 12 repeater cells (``rebuffer1`` to
``rebuffer415`` and ``load_slew3480``) to the first stage of the dfi
controller's ``scan_en`` synchronizer, which it reaches 0.897 ns later at
SS. With seeds 2 and 3 the first ``pll_clk`` edge came at 0.690 and
0.613 ns and reached that flop at 0.883 and 0.806 ns, before the pin, so
the flop took an unknown value. It moved one stage an edge: the second
stage at edge 2, then ``scan_en_last`` at edge 3 and ``capture_window[1]``
at edge 4 (seed 2), or ``capture_window[1]`` at edge 3 from the second
stage through the window's start term (seed 3). The window held it to
edge 5, the PLL gate's latch took it in the low phase before edge 6, and
``clk_out`` turned unknown at the 6th edge plus the controller's 80 ps.
It lasted six edges, from edge 1 to the fall of the 6th edge's pulse,
because the controller settles five edges after the edge that samples its
pins and that edge was the 2nd. The failing runs are listed in section 3.4
of the LUGGER-WDP Clock Controller Results with their times. Seeds 1 and 4
started the PLL later and passed. The tall slot's ``scan_en`` reaches its
synchronizer in 0.655 ns, before the first edge of any of the four seeds,
which is why its 60 runs passed. The square's second error, a high phase
of 4.6 ns, was the testbench judging the fall after the unknown value
against the rise before it, at edge 1.

The waveforms also showed why the slots did not start from the same
states: the timed runs drew a value for every sequential table in the
order of each netlist's registers, and every net still started unknown.
Four or five of the nine drawn flop states turned unknown at time zero,
where a flop's D pin settled while its clock pin was still unknown.

Hardware question and proof
===========================

With every flop and latch at a known value, the controller is a function
of its state and its pins. ``make clock-controller-proof`` proves with
SymbiYosys (k-induction, smtbmc with z3) on two copies of the RTL from
unconstrained start states, with free pins and free clocks, that counted
from the first edge that samples the pins all nine flops agree after
edge 5, the PLL leg from edge 6 and ``clk_out`` from edge 6 once
``shift_clk`` has been low, and that each leg is high only while its own
clock is high, so no start state gives a partial, short or extra pulse
once the clocks start low. Covers show the copies still apart one edge
earlier. With the pins held from power-up the PLL leg is the same for
every start state from edge 3 in ``func``, 4 in ``shift`` and 6 in
``capture``, after passing up to 2, 3 and 4 pulses. The 9 flops would
also allow running all 512 start states; the proof covers every state and
every pin and clock sequence instead. The copy of the controller with a
third ``scan_en`` stage (``tests/cases/clock_controller_late_settle.sv``)
fails it at step 11, where one copy passes a pulse at edge 6 and the other
does not.

So the design settles within the bound; the testbench counted its six
edges at its own ``pll_clk`` from time zero, which holds only where the
pins reach the synchronizers before the first edge.

Fix
===

Nothing changed in the RTL or either layout. The specification now states
the bound (section 5): edge 1 is the first edge at which each
synchronizer's first stage samples its settled pin, and ``clk_out`` is the
same for every start state from edge 6; counted at the block's pins, from
the 7th edge. The testbench:

- loads each flop with a value drawn from its RTL name and a start seed,
  by assignment on the RTL and through the flop's D and CLK pins on the
  cuts, while both clocks are low, then drives the pins and starts
  ``pll_clk`` 1 to 1,000 ps later;
- takes edge 1 at the synchronizers' own pins and requires ``clk_out``
  known from edge 6;
- runs each seed from an unknown start and from eight drawn states, whose
  ``clk_out`` must carry the same signature from edge 6 to the end;
- ends a pulse at an unknown value.

Each controller and PLL period has 81 runs (3 start modes, 3 seeds, 9
start states), 405 for each view. The late-settling copy fails the RTL
runs on the signature.

Before and after
================

The following table gives the runs of each view before (R51) and after
(R52). R52 ran on the build of R51, whose layouts are those of release
2.1.

======================== ==================== =========================
View                     R51, release 2.1     R52, this bench
======================== ==================== =========================
RTL                      60 of 60             405 of 405
Tall netlist             60 of 60             405 of 405
Tall SDF, SS and FF      60 and 60 of 60      405 and 405 of 405
Square netlist           60 of 60             405 of 405
Square SDF, SS           54 of 60             405 of 405
Square SDF, FF           60 of 60             405 of 405
Late-settling copy       passes (RTL)         fails 15 of 45 groups
======================== ==================== =========================

Of the 45 groups of runs at SS, 18 in the square and 9 in the tall slot
started at edge 2, because the first edge came before the pins reached a
synchronizer; every group kept one signature over its nine start states.
From the two start states of the square's failing runs
(``110000111`` and ``101110001``), the timed cuts of both slots passed
every run at SS and FF. The shortest phase of the timed runs is 48.10% at
a register clock pin of the square at SS, and every capture gave exactly
two pulses one period apart.

Testbench events in clock cycles
================================

The top-level testbench placed its stimulus in ns written for a 1 ns core
cycle, so at the 1,200 MHz grade ``test=conflicts`` reached its full-buffer
case only by where its reads fell against the pipeline. Every event below
now lies in cycles of its own clock, and the ``dfi_clk`` period is the
plusarg ``+dfi_period_ns`` (0.9375 ns by default). The start offsets of the
clocks, the small steps that keep a change clear of an edge (0.01 and
0.05 ns), the sampling points 0.1 and 0.3 ns after an edge, and the
watchdog and quiet bounds stay in ns.

========================================= ======================= ================================= ======
Event                                     Before                  After                             Clock
========================================= ======================= ================================= ======
Stream items (``add_transaction``)        delay in ns             core cycles                       core
Directed releases (``release_at``)        nominal period          the clock's own cycle             core
conflicts: isolated write commands        30 ns                   30 cycles                         core
conflicts: reads of a run                 ``start + 3k`` ns       ``start + spacing k`` cycles,     core
                                                                  spacing 3 at 1 ns, 4 at 0.8333 ns
conflicts: run sectors and commands       ``start - 1`` and       the same numbers in cycles        core
                                          ``start + 3 probes +
                                          run + 40`` ns
resets: sectors of waiting singles        300 ns                  300 cycles                        core
resets: sectors behind a mode-change      400 ns                  400 cycles                        core
drain
resets: SC1 half of a half-packed pair    600 ns                  600 cycles                        core
reset_min sweep: command                  20 ns                   20 cycles                         core
reset_min sweep: phase after a dfi edge   0.1 to 0.8 ns           tenths of the ``dfi_clk`` period  dfi
``reset_pulse``: offset before assertion  0.1 to 0.9 ns           tenths of a core cycle            core
mode: late sector of a held update        700 ns                  700 cycles                        core
mode: late sectors                        up to 300 and 200 ns    up to 300 and 200 cycles          core
errors: refused singles                   150 and 120 ns          150 and 120 cycles                core
registers: sectors around an apply        10 + step ns            10 + step cycles                  core
registers: cfg reset during an update     0 to 40 ns              0 to 40 core cycles               core
dfi_clock: restart after a core release   100 ns + step x 0.9375  20 ``cfg_clk`` cycles + step      cfg, dfi
                                                                  ``dfi_clk`` periods
dfi_clock: period restored after a stop   0.9375 ns               ``+dfi_period_ns``                dfi
========================================= ======================= ================================= ======

At 3 core cycles the reads of one sub-channel come faster than the DFI
issues its bursts at 0.8333 ns, and five reads of the runs of 22 and 42
took 13.238 to 14.417 ns against the bound of 13.229 ns because they met a
full FIFO, which the bound excludes. The reads are therefore spaced by the
longer of 3 cycles and the sub-channel's issue interval, 4 cycles at
0.8333 ns. Eight more steps place two reads of one macro 2 or 3 cycles
apart, so that the second meets a full write buffer with a sector for the
macro behind it, and each step must see ingress wait exactly once. The run
prints ``FIGURE full_buffer_reads``, 8 at both grades, and fails at 0.
``make ci-bench-bad`` runs a copy whose second read comes one cycle late;
it fails every step with ``full_buffer_reads 0`` at both grades. A read one
cycle early still reaches the case, so that direction fails nothing.

At 1 ns every figure of every run, the three extra benches included, is
unchanged but for the new ``full_buffer_reads`` and the count of latency
checks in ``test=conflicts`` (50 to 66, for the new reads). At 0.8333 ns the
workload's throughput, ingress and latency figures are unchanged (22.756
GB/s, 1.000, 33.325 ns at most). The figures that moved are listed below,
each because its events moved from ns to cycles.

=================== ======================================= =======================================
Run at 0.8333 ns    Before                                  After
=================== ======================================= =======================================
conflicts           isolated 10.604, conflict 11.416,       10.567, 11.404, 33.229 ns, 69 checks,
                    longest 33.268 ns, 50 checks            8 full-buffer reads
errors              longest 166.315 ns                      141.106 ns
mode                longest 711.125 ns, 55 checks           594.875 ns, 58 checks
registers           longest 60.950 ns                       54.038 ns
reset_min           132 checks                              140 checks
resets              longest 44.503 ns, 2 checks             45.100 ns, 3 checks
=================== ======================================= =======================================

Coverage stays at 547 of 547 lines and 237 of 242 branches (97.9%), and
the mutants at 30 of 30 and 20 of 20 control, with one proved equal. The
recorded bench figures in ``runs/signoff.csv`` were renewed with
``--record`` for the new figure and the two conflict latencies at
1,200 MHz.

Not checked
===========

The bound at the block's pins rests on the longest pin to synchronizer
path of these two layouts (0.897 ns at SS); a new layout can change it.
The timed runs take one SDF value per arc, so the race between a pin and
the first edge is seen at SS and FF only. Metastability of the first stage
is not modelled beyond an unknown value.
