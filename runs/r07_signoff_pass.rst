..
   ===========================================================================
   r07_signoff_pass.rst       Whole sign-off run with SIGNOFF PASS
   ===========================================================================

=======================================
R7 Whole sign-off run, SIGNOFF PASS
=======================================

Commit ``4996d22`` added the grid of the 64x28 macros and the tighter clock
slew bound of R6. ``make signoff`` rebuilt the layout from the power grid
stage on and passed every check but ``record``, which had no figures yet.
The whole run was then repeated with ``--record``, which wrote
``runs/signoff.csv``, and gave the following verdict::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       24 of 24 items passed
    PASS  slack        63 of 63 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lugger_wdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout::

    scan_shift: PASS (16 chains of build/layout/lugger_wdp.final.v)
    reset_x: PASS (build/layout/lugger_wdp.final.v)
    clock trees func SS: PASS   (and FF, shift, capture at SS and FF)
    signoff-scripts: 6 passed, 0 failed

The following table compares R6 with R7.

=================================== ================= =================
Figure                              R6                R7
=================================== ================= =================
Setup slack, SS (func, capture)     +69.3 ps          +76.0 ps
Setup slack, SS (shift)             --                +128.8 ps
Hold slack, FF (all modes)          +8.9 ps           +5.4 ps
Hold slack, SS (all modes)          --                +30.8 ps
Clock latency (largest)             --                248.5 ps
Clock skew                          --                51.9 ps
Clock-pin slew at TT                66.7 ps           43.1 ps
IR drop, VDD                        5.33%             2.31% (16.2 mV)
Placed cells (no fill or taps)      --                38,843
Utilization                         --                57.0%
Router violations, DRC              0, 0              0, 0
Power, workload at TT               76.0 mW           76.5 mW
=================================== ================= =================

The margins that remain are small in two places. Hold at FF is 5.4 ps, and
the IR drop is 2.31% against 2.5%, with the 64x28 macros still the worst
points. Paths through the SRAMs rest on their typical-only Liberty with the
10% derate, so those slacks are estimates. The drc check ran the flow's
KLayout deck, which counts 25,434 markers of the classes that stock blocks
also show; none of another class was found.

``make signoff`` was then run from a clean checkout of commit ``70d203f``,
which holds ``runs/signoff.csv``. It rebuilt everything from synthesis to
GDS in 14 minutes and gave ``SIGNOFF PASS lugger_wdp: 29 passed``, with
``record`` among them (23 of 23 figures within 2% of the recorded ones),
and ``signoff-scripts: 6 passed, 0 failed``.
