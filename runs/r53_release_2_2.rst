..
   ===========================================================================
   r53_release_2_2.rst        Clean build and release 2.2
   ===========================================================================

==================================
R53 Clean build and release 2.2
==================================

R53 rebuilt release 2.2 from a clean checkout of commit ``81d0aec`` in an
empty build folder with 8 threads, in a checkout beside the locked files
so that the lock was compared too: ``make signoff`` built and signed off
the tall slot, then the square slot, each at both grades with the
project's checks, and then ran ``signoff run --release`` on all four
configurations, one run after the other. It took 112 minutes and ended
with ``== signoff passed``.

Release 2.2 changes no RTL and no flow script, so both layouts are those
of release 2.1. The final DEFs, the final netlists and the synthesized
netlist are byte for byte those of R51:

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
    signoff-scripts: 32 passed, 2 open, 0 failed
    == signoff of the tall slot passed
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-scripts: 32 passed, 2 open, 0 failed
    == signoff of the square slot passed
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    == signoff passed

Every check of the four configurations passed, in ``func``, ``shift`` and
``capture`` at SS and FF, the bench with its new ``test=conflicts`` and
the record with the renewed bench figures among them. The project's checks
of each slot gave 32 passed and 2 open, the duty cycle at SS at each grade,
listed in ``signoff/pending``. The two new checks, the controller power-up
proof and its late-settling copy, passed and failed as they must in both
slots. The clock controller testbench passed all 405 runs on each slot's
netlist and on its SDF at SS and at FF, and each bad copy (legs joined by
an AND gate, a slow OR fall at SS) failed on the dfi controller alone.

Under ``--release`` every configuration read, from its own runs::

    lines     100 % (at least 90), 547 of 547 covered
    branches  97.934 % (at least 90), 237 of 242 covered
    all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

as in release 2.1. The controller RTL did not change, so no mutant was
added for it.

Figures
=======

Sign-off's figures are those of R51, as the following table gives for each
configuration.

================================= ============ ============ ============ ============
Figure                            Tall 1,000   Tall 1,200   Square 1,000 Square 1,200
================================= ============ ============ ============ ============
Setup slack at SS                 +115.3 ps    +56.1 ps     +161.7 ps    +58.3 ps
Hold slack at FF                  +10.2 ps     +10.2 ps     +8.5 ps      +8.5 ps
Standard-cell power, TT           14.675 mW    15.604 mW    14.494 mW    15.400 mW
Placed cell area                  5,876.1 um2  5,876.1 um2  5,922.7 um2  5,922.7 um2
Wire length                       339,610 um   339,610 um   310,100 um   310,100 um
Write throughput                  22.756 GB/s  22.756 GB/s  22.756 GB/s  22.756 GB/s
Full-buffer reads, conflicts      8            8            8            8
================================= ============ ============ ============ ============

Not run
=======

The early sign-off of the stitched layouts runs in ``make ci``, outside this run.
The TT corner has no SDF, so the timed controller runs cover SS and FF
only.
