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

The results below come from the clock controller testbench. It was run on
the RTL, which has been unchanged since commit ``5914b4f``, and on the
controllers' cells cut from the final netlist of run R13 (commit
``1b8346a``).

2 Method
========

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
throughout, each with the capture enable set and cleared. Each controller has
12 runs, one per start mode from an unknown state and three per start mode
from random register states.

Every window of a run prints one ``WINDOW`` line with its pulse counts and
its shortest phases, and the check folds these lines into the table of
section 3. A pulse is counted in the window in which it rises. The shortest
phases are given as a percentage of the period that each is held to. The
``Allowed`` column is the PLL pulse count that the testbench accepts in the
window, and ``Shift`` is the count of ``shift_clk`` pulses, which must equal
the ``shift_clk`` edges of the window. A window without a pulse shows ``--``.

The netlist cut holds every cell named after the controller and every cell
in the cones of their inputs, followed back to the block ports. It therefore
contains the clock tree and port buffers in front of the controller. The
cells run on the kit's own cell models without timing, so the netlist run
checks the function of the cells as placed and routed (gating, legs,
synchronizers and window) and not their delays.

3 Results
=========

3.1 RTL
-------

The following table was printed by ``make ci-clock-controller`` on the RTL.
Both controllers passed all 12 runs, and the two broken copies of the
controller that the project keeps as test cases failed.

======================================== ========= === ========== ======= =========== ====== ====== ======= =========== ====== ====== ====== ======
Case                                     shift_clk occ Allowed    Windows core pulses High % Low %  Windows dfi pulses  High % Low %  Shift  Errors
======================================== ========= === ========== ======= =========== ====== ====== ======= =========== ====== ====== ====== ======
func                                     stopped   1   9 to 11    12      10 to 11    50.00  50.00  12      10 to 11    50.00  50.00  0      0
test_mode rise                           stopped   1   0 to 4     12      2           50.00  50.00  12      2           50.00  50.00  0      0
pll leg closed                           stopped   1   0          12      0           --     --     12      0           --     --     0      0
shift after func                         stopped   1   0          12      0           50.00  50.00  12      0           50.00  50.00  4      0
capture                                  stopped   1   2          96      2           50.00  50.00  96      2           50.00  50.00  0      0
shift after capture                      stopped   1   0          96      0           50.00  50.00  96      0           50.00  50.00  4      0
shift to func                            stopped   1   0 to 4     12      3           50.00  50.00  12      2 to 3      50.00  50.00  0      0
func after shift                         stopped   1   19 to 21   12      20 to 21    50.00  50.00  12      20 to 21    50.00  50.00  0      0
func                                     stopped   0   9 to 11    12      10 to 11    50.00  50.00  12      10 to 11    50.00  50.00  0      0
test_mode rise                           stopped   0   0 to 4     12      2           50.00  50.00  12      2           50.00  50.00  0      0
pll leg closed                           stopped   0   0          12      0           --     --     12      0           --     --     0      0
shift after func                         stopped   0   0          12      0           50.00  50.00  12      0           50.00  50.00  4      0
capture                                  stopped   0   0          96      0           --     --     96      0           --     --     0      0
shift after capture                      stopped   0   0          96      0           50.00  50.00  96      0           50.00  50.00  4      0
shift to func                            stopped   0   0 to 4     12      2 to 3      50.00  50.00  12      2 to 3      50.00  50.00  0      0
func after shift                         stopped   0   19 to 21   12      20 to 21    50.00  50.00  12      20 to 21    50.00  50.00  0      0
func                                     running   1   9 to 11    12      10 to 11    50.00  50.00  12      10 to 11    50.00  50.00  0      0
test_mode rise                           running   1   0 to 4     12      2           50.00  50.00  12      2           50.00  50.00  0      0
pll leg closed                           running   1   0          12      0           --     --     12      0           --     --     0      0
shift after func                         running   1   0          12      0           50.00  50.00  12      0           50.00  50.00  4      0
capture                                  running   1   2          96      2           50.00  50.00  96      2           50.00  50.00  0      0
shift after capture                      running   1   0          96      0           50.00  50.00  96      0           50.00  50.00  4      0
shift to func                            running   1   0 to 4     12      2 to 3      50.00  50.00  12      2 to 3      50.00  50.00  0      0
func after shift                         running   1   19 to 21   12      20 to 21    50.00  50.00  12      20 to 21    50.00  50.00  0      0
func                                     running   0   9 to 11    12      10 to 11    50.00  50.00  12      10 to 11    50.00  50.00  0      0
test_mode rise                           running   0   0 to 4     12      2           50.00  50.00  12      2           50.00  50.00  0      0
pll leg closed                           running   0   0          12      0           --     --     12      0           --     --     0      0
shift after func                         running   0   0          12      0           50.00  50.00  12      0           50.00  50.00  4      0
capture                                  running   0   0          96      0           --     --     96      0           --     --     0      0
shift after capture                      running   0   0          96      0           50.00  50.00  96      0           50.00  50.00  4      0
shift to func                            running   0   0 to 4     12      2 to 3      50.00  50.00  12      2 to 3      50.00  50.00  0      0
func after shift                         running   0   19 to 21   12      20 to 21    50.00  50.00  12      20 to 21    50.00  50.00  0      0
power-up in shift, shift to func         stopped   1   0 to 4     4       2 to 3      50.00  50.00  4       2 to 3      50.00  50.00  0      0
power-up in shift, func after shift      stopped   1   19 to 21   4       20 to 21    50.00  50.00  4       20 to 21    50.00  50.00  0      0
power-up in capture, capture to func     stopped   1   0 to 4     4       2 to 3      50.00  50.00  4       2 to 3      50.00  50.00  0      0
power-up in capture, func after capture  stopped   1   19 to 21   4       20 to 21    50.00  50.00  4       20 to 21    50.00  50.00  0      0
every pulse of the run                   all       all --         12      --          50.00  50.00  12      --          50.00  50.00  --     0
======================================== ========= === ========== ======= =========== ====== ====== ======= =========== ====== ====== ====== ======

3.2 Final netlist
-----------------

``make clock-controller-netlist`` with the final netlist of R13 passed all
12 runs of both controllers. The table printed by this run is identical to
the one of section 3.1 in every row, because the runs use the same seeds and
the cells run without delays. On the final netlist of R8 the cut held 14
cells of ``u_core_clock`` and 36 cells in front of them, and 14 cells of
``u_dfi_clock`` and 44 in front of them.

A copy of the netlist in which the two legs of the dfi controller meet in an
AND gate failed all 12 dfi runs and none of the core runs
(``make clock-controller-netlist-bad``).

3.3 Against the limits
----------------------

The following table compares both runs with the specification's limits.

=================================================== ================= ================================
Limit                                               Limit value       RTL and R13 netlist
=================================================== ================= ================================
Full-rate pulses per capture with the enable set    exactly 2         2 in all 192 captures of each
                                                                      controller, one period apart
Pulses per capture with the enable cleared          0                 0 in all 192 captures
Shortest high phase, any window                     45% of period     50.00%
Shortest low phase, any window                      45% of period     50.00%
Runs without an error                               all               12 of 12 per controller
=================================================== ================= ================================

4 Limits of the method
======================

The clocks are ideal and the cells switch without delay, so every whole
pulse measures exactly 50%. The 45% limit therefore catches a pulse that a
wrong gating cuts short, as in the broken copy with an ungated PLL leg, whose
shortest high phase fell to 0%. The change of duty cycle through the
controller's cells, which depends on their rise and fall delays, is not
measured by these runs.
