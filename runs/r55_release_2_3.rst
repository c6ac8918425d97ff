..
   ===========================================================================
   r55_release_2_3.rst        Clean build and release 2.3
   ===========================================================================

==================================
R55 Clean build and release 2.3
==================================

R55 rebuilt release 2.3 from a clean checkout of commit ``d2dec7d`` in an
empty build folder with 8 threads, in a checkout beside the locked files
so that the lock was compared too: ``make signoff`` built and signed off
the tall slot, then the square slot, each at both grades with the
project's checks, and then ran ``signoff run --release`` on all four
configurations, one run after the other. It took 100 minutes and ended
with ``== signoff passed``.

Release 2.3 changes the testbenches, the Gray pointer check and the
project's checks, and no RTL, constraint or flow script, so both layouts
are those of release 2.2. The final DEFs, the final netlists and the
synthesized netlist are byte for byte those of R53:

=========================== ==================================================================
File                        SHA-256
=========================== ==================================================================
Tall, final DEF             ``3555397a4445e008113b63626d278cc248ce8c130cbfb2924764eca96742491b``
Tall, final netlist         ``60b3b8cc474c51d6edee36f6bf07bb07b1f889d0ebb0dc34a2f2e0f678fe94a1``
Square, final DEF           ``43416c90b74204caa8005f5f6dcd8485844aa0fc6b954000952ff4c16ad7abb6``
Square, final netlist       ``780148a6f7be8f184f4df9b682b1ccb34e02983e0744905bf4913ae807238f00``
Both, synthesized netlist   ``77d7c8f97003eaa56b8666f7085326b517e3a0ba6d222767f67eadf547070b2f``
=========================== ==================================================================

Verdicts
========

The verdict lines of the eight sign-off runs and of the project's checks
were, in the order of the run (the last four under ``--release``)::

    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-scripts: 33 passed, 2 open, 0 failed
    == signoff of the tall slot passed
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-scripts: 33 passed, 2 open, 0 failed
    == signoff of the square slot passed
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    == signoff passed

Every check of the four configurations passed, in ``func``, ``shift`` and
``capture`` at SS and FF, the bench with the new ``test=test_mode`` and
``test=wrlat`` checks among them. The project's checks of each slot gave 33
passed and 2 open, the duty cycle at SS at each grade, listed in
``signoff/pending``. The new check, ``netlist-periods``, ran the scan shift
and four-state reset benches on each slot's final netlist at the eight
pairs of ``core_clk`` (0.8333, 1.0 ns) and ``dfi_clk`` (0.75, 0.8, 0.9375,
1.25 ns) periods, and all 32 runs of each slot passed::

    reset_x: PASS (build/layout/lugger_wdp.final.v, +period_ns=0.8333 +dfi_period_ns=0.75)
    scan_shift: PASS (16 chains of build/layout/lugger_wdp.final.v, +period_ns=1.0 +dfi_period_ns=0.75)

The clock controller testbench passed all 486 runs on each slot's netlist,
the dfi controller's 750 ps runs among them, and all 405 on its SDF at SS
and at FF. The copy whose dfi legs meet in an AND gate failed all 324 dfi
runs, and the timed copy with a slow OR fall all 243 timed dfi runs, each
on the dfi controller alone.

Under ``--release`` every configuration read, from its own runs::

    lines     100 % (at least 90), 547 of 547 covered
    branches  97.934 % (at least 90), 237 of 242 covered
    all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

as in release 2.2. No RTL changed, so no mutant was added. The tighter
capture checks of ``test=test_mode`` catch what they caught before.

Figures
=======

Sign-off's figures are those of R53, as the following table gives for each
configuration. The bench runs at the periods of each grade and 0.9375 ns,
so its figures are release 2.2's.

================================= ============ ============ ============ ============
Figure                            Tall 1,000   Tall 1,200   Square 1,000 Square 1,200
================================= ============ ============ ============ ============
Setup slack at SS                 +115.3 ps    +56.1 ps     +161.7 ps    +58.3 ps
Hold slack at FF                  +10.2 ps     +10.2 ps     +8.5 ps      +8.5 ps
Standard-cell power, TT           14.675 mW    15.604 mW    14.494 mW    15.400 mW
Placed cell area                  5,876.1 um2  5,876.1 um2  5,922.7 um2  5,922.7 um2
Wire length                       339,606 um   339,606 um   310,103 um   310,103 um
Write throughput                  22.756 GB/s  22.756 GB/s  22.756 GB/s  22.756 GB/s
Full-buffer reads, conflicts      8            8            8            8
================================= ============ ============ ============ ============

Not run
=======

The early sign-off of the stitched layouts and ``make bench-periods`` run
in ``make ci`` (at 0.75 and 1.25 ns) and in run R54 (every pair), outside
this run. The TT corner has no SDF, so the timed controller runs cover SS
and FF only. The top-level testbench ran on the netlists only at the
periods of the grades, as in sign-off.
