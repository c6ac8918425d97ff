..
   ===========================================================================
   r14_release.rst            Clean rebuild and release 1.0
   ===========================================================================

=======================================
R14 Clean rebuild and release 1.0
=======================================

Commit ``5dc559a`` was cloned into a new folder, with ``build/`` a link to
an empty folder, and ``make signoff`` rebuilt the design from synthesis to
GDS with 8 threads, ran the whole sign-off, the project's own checks and
the hand-off views. It took 1,541 s, 484 s of it in the flow. The figures
equal those of R13 (setup +68.2 ps at SS, hold +7.6 ps at FF), so the
``record`` check compares them with ``runs/signoff.csv`` and passes. The
sign-off command ended as follows::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  corners      14 of 14 items passed, 198 s
    PASS  slack        63 of 63 items passed, 200 s
    PASS  crossings    13 of 13 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  rtl          7 of 7 items passed, 532 s
    PASS  bench        18 of 18 items passed, 555 s
    PASS  coverage     3 of 3 items passed, 567 s
    PASS  gatesim      24 of 24 items passed, 567 s
    PASS  macros       11 of 11 items passed, 573 s
    PASS  routing      6 of 6 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  power        6 of 6 items passed, 685 s
    PASS  ir           2 of 2 items passed, 785 s
    PASS  clocks       24 of 24 items passed, 892 s
    PASS  exceptions   3 of 3 items passed, 892 s
    PASS  constrained  26 of 26 items passed, 893 s
    PASS  sdc          35 of 35 items passed, 894 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks ended with ``signoff-scripts: 8 passed, 0
failed``, with the bad inputs of scan shift, the four-state reset run, the
clock trees and the clock controller netlist each failing as they must.
``make views`` wrote every view and read each mode's resolved constraints
back at SS and FF, and the read-back of an exception on a missing pin
failed as it must. The make target ended with ``== signoff passed``.

On the same checkout and build, ``signoff run signoff/lugger_wdp.toml
--release`` then applied the release bars, under which nothing may be open
and the extra benches do not count::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 193 s
    PASS  electrical   19 of 19 items passed, 193 s
    PASS  slack        63 of 63 items passed, 200 s
    PASS  corners      14 of 14 items passed, 201 s
    PASS  crossings    13 of 13 items passed, 207 s
    PASS  macros       11 of 11 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 309 s
    PASS  bench        18 of 18 items passed, 360 s
    PASS  gatesim      24 of 24 items passed, 522 s
    PASS  rtl          7 of 7 items passed, 540 s
    PASS  drc          3 of 3 items passed, 541 s
    PASS  mutants      2 of 2 items passed, 590 s
    PASS  routing      6 of 6 items passed, 592 s
    PASS  power        6 of 6 items passed, 639 s
    PASS  ir           2 of 2 items passed, 733 s
    PASS  exceptions   3 of 3 items passed, 814 s
    PASS  clocks       24 of 24 items passed, 815 s
    PASS  constrained  26 of 26 items passed, 816 s
    PASS  sdc          35 of 35 items passed, 817 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran for 824 s, and its report (``report.json``) records the verdict
PASS with ``release`` set and no check left out.

CI (``.ci/run`` with an empty ``HOME``) passed on the same commit in 569 s
with ``ci: 7 passed, 0 failed``.
