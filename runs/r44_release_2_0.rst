..
   ===========================================================================
   r44_release_2_0.rst        Clean build and release 2.0
   ===========================================================================

==================================
R44 Clean build and release 2.0
==================================

R44 rebuilt release 2.0 from a clean checkout of commit ``9dab32f`` in an
empty build folder with 8 threads: ``make signoff`` ran synthesis, the
flow at 0.8333 ns, the views, the sign-off command with the configuration
of each grade one after the other, and the project's checks. The final DEF
and the synthesized netlist are byte for byte those of R43 in the work
tree. R45 ran ``signoff run --release`` for each grade on that layout in
the work tree, where the locked files are compared too. The later commits
change documents and records only.

Clean build
===========

``make signoff`` took 41 minutes and ended with ``== signoff passed``.
Its verdict lines were::

    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff-scripts: 30 passed, 2 open, 0 failed
    == open, listed in signoff/pending: clock-duty@1000 clock-duty@1200

The lock has nothing to compare outside the work tree. Among the 29
checks of the 1,200 MHz configuration::

    PASS  slack        63 of 63 items passed, 127 s
    PASS  clocks       24 of 24 items passed, 603 s
    PASS  ir           2 of 2 items passed, 506 s
    PASS  bench        18 of 18 items passed, 402 s
    PASS  gatesim      24 of 24 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 517 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s

The goals hold the workload's standard-cell power at 15.60 mW against
16.0 mW, throughput, ingress and the die area, and ``rebuilt`` the abstract
of the new layout equal to the released one. The project's checks that read
the constraints ran once for each grade: the clock trees, the duty cycle
and its split, and the power breakdown. The scan shift check passed on all
16 chains, the four-state reset check, the clock controller runs on the
netlist (60 of 60) and timed at SS and FF (60 of 60 each), the spare report,
the idle power and the counter saturation runs on the RTL and the final
netlist with their eight mutants, each with its bad case failing as it
must. Both open checks are the duty cycle at SS, listed in
``signoff/pending`` with the figures of each grade.

Release runs
============

``signoff run signoff/lugger_wdp_1200.toml --release`` and then
``signoff run signoff/lugger_wdp.toml --release``, each in the work tree on
the layout of R43, equal to R44's, gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the coverage and mutant bars bind on the design's own bench
alone, which gave lines 100.0% and branches 97.9%, and 30 of 30 mutants
with 20 of 20 in control logic, at both grades.

Release 1.4 against 2.0
=======================

The following table compares release 1.4 (run R36, 1,000 MHz, the base
layers of release 1.3 with the counter change in metal) with release 2.0
(run R44) at both grades.

================================== ================= ================= =================
Figure                             1.4 at 1,000 MHz  2.0 at 1,000 MHz  2.0 at 1,200 MHz
================================== ================= ================= =================
Setup at SS, worst                 +24.5 ps          +115.3 ps         +56.1 ps
Hold at FF, worst                  +3.7 ps           +10.2 ps          +10.2 ps
``core_clk`` insertion at SS       316.3 ps          324.6 ps          324.6 ps
``dfi_clk`` insertion at SS        231.1 ps          228.7 ps          228.7 ps
``core_clk`` skew at SS            68.3 ps           69.1 ps           69.1 ps
Port register skew                 17.4 ps           13.9 ps           13.9 ps
SLVT share                         4.28%             4.25%             4.25%
Static IR drop, worst rail         2.29%, 16.1 mV    1.30%, 9.08 mV    1.55%, 10.84 mV
Standard-cell power, workload      14.53 mW          14.68 mW          15.60 mW
Duty cycle at SS, shortest         42.98%            42.99%            41.59%
Write latency, command to FIFO     6 cycles          6 or 7 cycles     6 or 7 cycles
Isolated write at the DFI          10.489 ns         11.551 ns         10.604 ns
Synthesized cells                  23,836            24,916            24,916
Registers                          9,531             10,188            10,188
Placed cells, spares included      29,926            30,949            30,949
Placed cell area                   5,662.3 um2       5,876.1 um2       5,876.1 um2
Spare cells, islands               672, 42           742, 46           742, 46
Wire length                        360,577 um        339,606 um        339,606 um
Branch coverage                    98.0%             97.9%             97.9%
================================== ================= ================= =================

The setup slack of 1.4 lay on the count registers that the metal change
edited; 2.0 is built from the saturating counters in RTL. The isolated write
takes one core cycle more than in 1.4 for the syndrome stage, which at
1,200 MHz is shorter than the cycle of 1,000 MHz. The duty cycle at SS
stays a listed miss at both grades.
