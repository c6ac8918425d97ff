..
   ===========================================================================
   r54_bench_periods.rst      Testbenches at every clock period
   ===========================================================================

==========================================
R54 Testbenches at every clock period
==========================================

Release 2.2 gave the testbench the ``dfi_clk`` period as ``+dfi_period_ns``
but ran it at 0.9375 ns alone. At 0.75 ns, the period of the 10,667 MT/s
DFI grade, ``test=test_mode`` failed at every seed tried, with the capture
pulses in place. R54 traced that failure, ran every testbench at each pair
of clock periods, and fixed what failed in the testbench and in the Gray
pointer check. The RTL and both layouts are unchanged: every failure was
in a check, none in the design. The runs were made in the work tree with
the testbench of ``5ad3f2f`` and the scripts of ``d2dec7d``, on a build
whose final netlists equal those of R53 byte for byte; the runs before the
fix used ``20000e5``.

Trace
=====

The failing line at ``core_clk`` 0.8333 ns and ``dfi_clk`` 0.75 ns was::

    BENCH FAIL 813.845 ns: capture with test_occ_dfi: 2 dfi cycles, the last at edge 12, expected 2 to 2 within 10 edges

While the DFI outputs are frozen in test mode, the monitor keeps its
samples and a check replays them. The test pins change only after a fall
of ``cfg_clk`` (section 3.4 of the LUGGER-WDP Interface), a wait of up to
5 ns that is placed in time. The monitor was still paused from the check
before, so the samples of that wait stayed in the list, and the capture
check counted its 10 edges from the first of them, not from the pin change.
A copy of the testbench that printed the list's length at the pin change
gave, for the ``test_occ_dfi`` capture of seed 11:

=============== =============== ========================= ==================================
``core_clk``    ``dfi_clk``     Samples kept before the   Last change, counted as before
                                pin change
=============== =============== ========================= ==================================
0.8333 ns       0.75 ns         6                         edge 12, failed
1.0 ns          0.75 ns         5                         edge 11, failed
0.8333 ns       0.8 ns          4                         edge 10, passed
1.0 ns          0.8 ns          5                         edge 11, failed
0.8333 ns       0.9375 ns       2                         edge 8, passed
1.0 ns          0.9375 ns       2                         edge 8, passed
either          1.25 ns         0                         edge 6, passed
=============== =============== ========================= ==================================

The pulses themselves came at the 4th and 5th ``dfi_clk`` edges after the
pin change at every period, as section 5 of the specification requires. At
0.9375 ns the wait can keep up to 5 samples, so the old check passed there
by the phase of the clocks alone, and it would also have passed a
controller one edge late: the copy of the controller with a third
``scan_en`` stage passed ``test=test_mode`` at 0.9375 and 1.25 ns with the
old testbench.

Fix
===

The fix is in the testbench. ``set_test_pins`` notes how many samples the
monitor kept before the pins change, and every test mode check counts its
``dfi_clk`` edges from there. A change of the DFI outputs before the pin
change fails. The capture check requires exactly two cycles, made at the
4th and 5th ``dfi_clk`` edges after ``scan_en`` falls, and the core capture
its second pulse at exactly the 5th core edge. The specification allows one
edge later for a fall that meets the synchronizer's sampling edge, which
the testbench avoids, since it changes the pins at least 60 ps from every
clock edge. Section 5 now states the capture bound in cycles of the PLL
clock. The copy of the controller that settles one edge late now fails at
0.75 and 0.9375 ns (``make bench-periods-bad``)::

    BENCH FAIL 315.700 ns: capture with test_occ_core: sec_ready fell at core edge 6 after scan_en, expected 5
    BENCH FAIL 898.595 ns: capture with test_occ_dfi: 2 dfi cycles at dfi edges 5 to 6 after scan_en fell, expected 2 at edges 4 and 5

Every other event of the testbench that a check counts was already placed
in cycles in release 2.2 (run R52), and no other run failed at any period.

``test=wrlat`` now measures each sub-channel at ``tphy_wrlat`` 4 under
sustained traffic in both modes and requires one burst every three DFI
cycles on each, two on both together. The reference model records the
sub-channel of each burst for this. A copy of the write sequencer that
spaces its bursts one cycle wider at ``tphy_wrlat`` 4 fails::

    BENCH FAIL 5411.100 ns: tphy_wrlat 4, normal mode: dfi0 sent 0.7500 bursts every three DFI cycles, expected 1

Both sub-channels kept the full rate at every pair of periods, in bursts
every three DFI cycles (normal mode, then efficiency mode):

=============== =================================== ===================================
``dfi_clk``     ``core_clk`` 0.8333 ns              ``core_clk`` 1.0 ns
=============== =================================== ===================================
0.75 ns         1.0007, 0.9996 / 1.0000, 1.0000     1.0000, 1.0000 / 1.0000, 1.0000
0.8 ns          1.0000, 1.0000 / 1.0000, 1.0000     1.0000, 1.0000 / 1.0000, 1.0000
0.9375 ns       0.9996, 1.0007 / 1.0000, 1.0000     1.0007, 0.9996 / 1.0000, 1.0000
1.25 ns         1.0007, 0.9996 / 1.0000, 1.0000     1.0000, 1.0000 / 1.0000, 1.0000
=============== =================================== ===================================

Gray pointer check
==================

Run at every pair of periods, the Gray pointer check of release 2.2 failed
``test=test_mode`` at 0.8333 / 0.9375 ns, the 1,200 MHz grade, which
``make ci-gray-pointer`` had never run, and at 1.0 / 0.8 ns::

    u_fifo_0.u_write_pointer_check.one_bit_step: synchronized pointer stepped from 1010 to 0011 in one receiving cycle
    u_fifo_0.u_read_pointer_check.one_bit_step: synchronized pointer stepped from 1111 to 1010 in one receiving cycle

A trace of the first printed each step of the write pointer and each
receiving edge. On leaving test mode the core ran first and wrote two
entries in consecutive core cycles (1010 to 1011 at 979.633 ns, 1011 to
0011 at 980.467 ns), both inside one 0.9375 ns ``dfi_clk`` cycle, so the
synchronized pointer moved by two codes at once. Each step changed one bit,
so the synchronizer could only have sampled 1011 or 0011, both valid. The
check assumed a receiving clock at least as fast as the pointer steps,
which holds at 1.0 / 0.9375 ns but not where the sending side is faster or
runs on while the other's clock is stopped. The check now asserts that each
step of the sending pointer changes one bit (flush, clear and reset apart)
and judges a receiving edge only when no receiving cycle that feeds it held
two steps. The FIFO copy whose pointers wrap with a three-bit step fails
both assertions (``make ci-gray-pointer``).

Runs by period
==============

The following table gives every run at each pair of periods after the fix.
The top-level testbench rows count the 12 runs of the design's bench and
the 9 runs of the benches at FIFO depths 4, 5 and 6 (``make
bench-periods``), the Gray pointer check the same 21 runs, and the scan
shift and four-state reset benches one run each on the final netlist of
each slot (``make netlist-periods`` and ``make SLOT=square
netlist-periods``).

=============== =============== ============= ============= ====================== ======================
``core_clk``    ``dfi_clk``     Testbench     Gray check    Scan shift, tall and   Reset, tall and
                                                            square                 square
=============== =============== ============= ============= ====================== ======================
0.8333 ns       0.75 ns         21 of 21      21 of 21      pass, pass             pass, pass
0.8333 ns       0.8 ns          21 of 21      21 of 21      pass, pass             pass, pass
0.8333 ns       0.9375 ns       21 of 21      21 of 21      pass, pass             pass, pass
0.8333 ns       1.25 ns         21 of 21      21 of 21      pass, pass             pass, pass
1.0 ns          0.75 ns         21 of 21      21 of 21      pass, pass             pass, pass
1.0 ns          0.8 ns          21 of 21      21 of 21      pass, pass             pass, pass
1.0 ns          0.9375 ns       21 of 21      21 of 21      pass, pass             pass, pass
1.0 ns          1.25 ns         21 of 21      21 of 21      pass, pass             pass, pass
=============== =============== ============= ============= ====================== ======================

Before the fix, with the testbench and the check of ``20000e5``, the
testbench passed 20 of 21 at 0.8333 / 0.75, 1.0 / 0.75 and 1.0 / 0.8 ns
(``test=test_mode`` each time) and 21 of 21 elsewhere, and the Gray pointer
check failed ``test=test_mode`` at 0.8333 / 0.75, 0.8333 / 0.9375,
1.0 / 0.75 and 1.0 / 0.8 ns, on the testbench's capture line or on its own
assertion. The scan shift and reset benches had fixed periods of 1.0 and
0.9375 ns; they now take ``+period_ns`` and ``+dfi_period_ns``.

The clock controller testbench ran the dfi controller at a PLL period of
750 ps as well, 81 runs from power-up in each start mode with the start
states of release 2.2 (an unknown and eight drawn states for each of three
seeds). All 486 runs of each view passed on the RTL and on the cuts of both
slots' final netlists without delays, and the three tables printed are
identical. The 750 ps column equals the 937.5 ps column but for the
functional window with ``shift_clk`` running and the enable cleared, 10 to
11 pulses against 11, within 9 to 11.

Figures at 0.75 ns
==================

The workload and ``test=conflicts`` runs at 0.75 ns give the DFI grade's
starting figures on the RTL, beside those at 0.9375 ns, which equal
release 2.2's at both ``core_clk`` grades:

================================ ============= ============= ============= =============
Figure                           0.8333 / 0.75 1.0 / 0.75    0.8333 /      1.0 / 0.9375
                                                             0.9375
================================ ============= ============= ============= =============
``write_gbps``                   28.444        28.439        22.756        22.756
``write_gbps_normal``            28.444        28.439        22.756        22.760
``write_gbps_efficiency``        28.444        28.444        22.756        22.756
``ingress_sectors_per_cycle``    1.000         1.000         1.000         1.000
``ingress_waits``                0             0             0             0
``write_latency_max_ns``         25.824        24.895        33.325        32.489
``write_latency_isolated_ns``    9.252         10.395        10.567        11.551
``write_latency_conflict_ns``    10.242        11.395        11.404        12.614
``write_latency_bound_checks``   1             0             1             2
``full_buffer_reads``            8             8             8             8
================================ ============= ============= ============= =============

28.444 GB/s is 64 bytes every 2.25 ns, two bursts every three DFI cycles.
The isolated and conflict latencies are the same 6 and 7 core cycles plus
the crossing, which is shorter in ns at 0.75 ns. ``test=conflicts`` checked
the latency bound on 65 commands at 0.8333 / 0.75 ns and 64 at 1.0 / 0.75
ns. The workload's own count of bound checks is 0 at 1.0 / 0.75 ns, since
no command of that run met the bound's conditions.

Not run
=======

The top-level testbench ran on the RTL at the new periods, not on the
netlists, whose runs in sign-off stay at the periods of the two
``core_clk`` grades and 0.9375 ns. The clock controller's timed runs at
750 ps and the power-up bound at the pins at 0.75 ns belong to the layout
of the DFI grade, since ``scan_en`` reaches the square slot's dfi
synchronizer 0.897 ns after its pin at SS, more than one period.
