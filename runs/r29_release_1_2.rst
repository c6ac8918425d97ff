..
   ===========================================================================
   r29_release_1_2.rst        Clean rebuild and release 1.2
   ===========================================================================

=======================================
R29 Clean rebuild and release 1.2
=======================================

Commit ``8a2bd75`` was cloned into a new folder outside the work tree, with
``build/`` a link to an empty folder, and ``make signoff`` rebuilt the
design from synthesis to GDS with 8 threads, wrote the views, ran the whole
sign-off and the project's own checks. It took 1,536 s, 435 s of it in the
synthesis and layout stages. Every figure equals that of R28, so the
``record`` check compares them with ``runs/signoff.csv`` and passes, and the
``rebuilt`` check finds the new abstract equal to the committed one. The
lock has no locked copy beside that folder, so sign-off took it as not
applicable there. The sign-off command ended as follows::

    PASS  drc          3 of 3 items passed, 563 s
    PASS  ir           2 of 2 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  clocks       24 of 24 items passed, 632 s
    PASS  exceptions   3 of 3 items passed, 632 s
    PASS  constrained  26 of 26 items passed, 633 s
    PASS  sdc          35 of 35 items passed, 634 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    FAIL  chain  5   646 flops   351 of  711 bits wrong, 0 unknown
    FAIL  cmd_ready         388 of   400 samples unknown
    FAIL  sec_ready         388 of   400 samples unknown
    FAIL  meta_ready        388 of   400 samples unknown
    FAIL  dfi0_cs           415 of   427 samples unknown
    FAIL  dfi1_cs           415 of   427 samples unknown
    FAIL  dfi0_wrdata_en    414 of   427 samples unknown
    FAIL  dfi1_wrdata_en    414 of   427 samples unknown
    FAIL  28706 cells of the layout are missing from the instance table (first _24927_)
    FAIL  standard cells against power less macros: 0.000 mW against 14.500 mW (100.000%)
    FAIL  standard cells against clock, sequential and combinational: 0.000 mW against 14.500 mW (100.000%)
    FAIL  clock cells against sign-off's clock power: 0.000 mW against 4.274 mW (100.000%)
    FAIL  registers against sign-off's sequential power: 0.000 mW against 5.883 mW (100.000%)
    FAIL  other cells against sign-off's combinational power: 0.000 mW against 4.343 mW (100.000%)
    FAIL  macros, Liberty and stated, against sign-off's macro power: 30.000 mW against 52.764 mW (43.143%)
    FAIL  register dynamic power of this session against the instance table: 5.879 mW against 0.000 mW (587.915%)
    FAIL  configuration applied only after the window start of 60 ns at 90000 ps
    FAIL  lugger_wdp_func_SS.sdc: [WARNING STA-0363] pin 'u_core_clock.u_pll_gate.u_icg/ENB' not found. The cell has: ENA GCLK SE CLK.
    FAIL  lugger_wdp_func_SS.sdc: [WARNING STA-0472] set_false_path does nothing: one of its lists is empty.

The project's own checks ended with ``signoff-scripts: 16 passed, 1 open,
0 failed``. The open check is ``clock-duty``, the duty cycle from sign-off
timing at SS, which stands in ``signoff/pending`` (43.18% on ``core_clk``
and 43.99% on ``dfi_clk`` against 45%). The bad inputs of the floorplan
check, scan shift, the four-state reset run, the clock trees, the duty
cycle, the controller netlist, the timed controllers, the power breakdown
and the idle power each failed as they must. The make target ended with
``== signoff passed``.

A second checkout of the same commit beside the work tree, on the same
build, ran ``signoff run signoff/lugger_wdp.toml --release``, under which
nothing may be open. It took 536 s and ended as follows::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  bench        18 of 18 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  electrical   19 of 19 items passed, 132 s
    PASS  corners      14 of 14 items passed, 138 s
    PASS  slack        63 of 63 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  crossings    13 of 13 items passed, 169 s
    PASS  macros       11 of 11 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 190 s
    PASS  rtl          7 of 7 items passed, 231 s
    PASS  routing      6 of 6 items passed, 349 s
    PASS  power        6 of 6 items passed, 434 s
    PASS  exceptions   3 of 3 items passed, 446 s
    PASS  clocks       24 of 24 items passed, 447 s
    PASS  constrained  26 of 26 items passed, 448 s
    PASS  sdc          35 of 35 items passed, 448 s
    PASS  gatesim      24 of 24 items passed, 449 s
    PASS  drc          3 of 3 items passed, 465 s
    PASS  mutants      2 of 2 items passed, 505 s
    PASS  ir           2 of 2 items passed, 530 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of both runs equal those of R28: 14.50 mW of standard cells in
the workload at TT (67.26 mW in all), setup +110.4 ps at SS, hold +4.0 ps at
FF, 28,698 placed cells and 5,518.6 um2 of cell area.
