..
   ===========================================================================
   r31_duty_split.rst         Duty cycle split and the third attempt
   ===========================================================================

=============================================
R31 Duty cycle split and the third attempt
=============================================

The project's check ``make clock-duty`` reads, at every register clock pin
and at the worse pairing of the 5% derates, the shortest high and low phase
of each clock, against 45% of the period. Release 1.2 (R28) gave 43.18% on
``core_clk`` and 43.99% on ``dfi_clk`` at SS. Two attempts had missed: a
tree of inverters from the tree builder (R17, 42.4%) and trees of the
largest buffers alone (R25, 43.20%). This record splits the shortfall into
its causes, then gives the third attempt, which acted on the largest part.

Split
=====

``make clock-duty-split`` (``scripts/clock_duty_split.tcl``) follows the
late fall, the early rise and the late rise of the worst registers through
the same cells, from the clock port to the pin, and splits the shortfall
below half the period by stage: the derate pairing on the cells and on the
wires (the late fall and the early rise against their nominal delays), the
rise and fall difference (nominal late fall less nominal late rise), the
difference of the early and late analyses (nominal late rise less nominal
early rise, mostly their different slews), the functional clock gates and
the controller's gate and OR. The parts must add up to the measured
shortfall within 0.5 ps, or the check fails. On R28, in ``func`` at SS
(``capture`` gives the same), the split read as follows, in ps.

======================================== ===== ===== =========== =========== ============= ======== ========== =======
Register                                 Low % Short Cell derate Wire derate Rise and fall Analysis Clock gate Control
======================================== ===== ===== =========== =========== ============= ======== ========== =======
core ``u_core_clock.scan_en_last``       43.18 68.2  26.5        0.2         35.4          4.7      0          0
core ``u_meta_queue.entry_count[0][0]``  43.81 61.9  19.2        2.6         12.0          14.7     0          11.8
core ``u_packer_0.c4_sector[79]``        43.83 61.7  17.1        3.0         9.7           11.7     6.9        11.8
dfi ``u_sequencer_0.burst_data[0][285]`` 43.99 56.3  9.7         4.9         7.2           6.5      16.7       9.6
dfi ``u_sequencer_0.burst_delay[0][2]``  44.63 50.4  14.5        1.4         9.3           13.9     0          9.6
======================================== ===== ===== =========== =========== ============= ======== ========== =======

The clock port adds 1.5 ps to every row. The worst ``core_clk`` register
is one of the controller's own, on the raw clock, behind a chain of ten
single-load ``BUFx4`` that the tree builder adds to balance them with the
tree: each stage passes the fall 3.2 ps after the rise, which makes the
rise and fall difference the largest part. Across the tree registers the
derate is the largest part, then the rise and fall difference and the
analysis, and the controller takes 11.8 ps (7.2 ps in its OR). The worst
``dfi_clk`` register is set by the functional clock gate that drives it
directly. Averaging each register's low and high shortfalls, which removes
the rise and fall difference, still left up to 48.65 ps on ``core_clk``, so
with no difference at all the phase could reach only about 45.1%.

Third attempt: polarity by script
=================================

Since the rise and fall difference was the largest part at the worst
registers, the third attempt cancels it by polarity, unlike R17, where the
tree builder built a deeper tree of inverters, and R25, which chose buffer
sizes. Each controller's tree is inverted at its first buffer (the first
trunk buffer of ``core_clk`` and the root of ``dfi_clk``, made ``INVx13``)
and restored by an ``INVx3`` ahead of the last buffer above every register,
clock gate and macro, so the buffers between carry the source's fall as
their rise and the differences cancel in pairs. The first half of each
delay chain ahead of the controllers' own registers is inverted in the same
way. The flow stops if any sink would take an inverted clock.

At the clock tree stage, on the placement estimate and on the flow of
release 1.2, it raised the shortest low phase at SS from 41.41% to 42.91%
on ``core_clk`` and from 40.00% to 41.31% on ``dfi_clk``, and was carried to
a routed layout there. R31 then ran it on the flow of release 1.3, commit
``5da6ba2`` (46 restoring inverters on ``core_clk`` and 31 on ``dfi_clk``
on 1.2's flow, 24 and 25 on 1.3's), with 8 threads, and ``signoff run
--only timing`` judged it.

======================================= ============ ============ ============
Figure                                  R28          R32          R31
======================================= ============ ============ ============
Shortest phase at SS, core_clk          43.18%       42.98%       44.22%
Shortest phase at SS, dfi_clk           43.99%       44.35%       44.83%
Shortest phase at FF                    45.68%       46.18%       46.50%
core_clk insertion, last register       326.7 ps     316.3 ps     325.4 ps
core_clk skew                           66.8 ps      68.4 ps      71.4 ps
dfi_clk insertion, last register        254.2 ps     231.1 ps     239.2 ps
dfi_clk skew                            56.4 ps      39.1 ps      40.7 ps
Port registers, worst spread            16.4 ps      17.4 ps      15.7 ps
Setup at SS, func and capture           +110.4 ps    +92.4 ps     +58.1 ps
Hold at FF                              +4.0 ps      +4.4 ps      +4.2 ps
======================================= ============ ============ ============

The split of R31 shows where the figure stops. At its worst ``core_clk``
register (``u_meta_queue.poison[0][19]``, 57.8 ps short) the rise and fall
part fell to 3.2 ps from 12.1 ps in R32, but the analysis part rose to
18.0 ps and the cell derate stayed at 19.5 ps, and the controller took
12.5 ps. With the wire derate and the port those parts come to 54.6 ps,
over the 50 ps that 45% allows. At the worst
``dfi_clk`` register (48.5 ps short) the functional clock gate still takes
9.8 ps and the controller 11.1 ps. The attempt also moved the core tree
later, and the worst setup path, ``sec_index[4]`` to
``u_ingress.busy_group[6]``, lost 34 ps against R32, below the margin that
the job keeps. So the polarity was taken back (commit ``addaae6``) and the
item stays open with the best figure of a kept layout, R32.

The following table gives the shortest phase at SS of every layout of this
job, on ``core_clk`` and ``dfi_clk``, from ``make clock-duty``.

======== ============================================ ======== ========
Run      Layout                                       core_clk dfi_clk
======== ============================================ ======== ========
R30      Spare cells on the flow of release 1.2       42.97%   43.46%
R31      Tree polarity inverted by script             44.22%   44.83%
R32      Release 1.3                                  42.98%   44.35%
R33      Metal-only ECO rehearsal on R32              42.98%   44.35%
======== ============================================ ======== ========

What limits the figure
======================

With the rise and fall difference cancelled, the low phase at SS is limited
by the derate pairing, which takes about 10% of the insertion delay from one
phase, by the different slews of the early and late analyses, and by the
controller's gate and OR. Only a tree with markedly less insertion and
faster slews, or a controller with fewer cells on the clock, would bring
both phases above 45%. The timed controller runs without derates keep every
phase above 48%, and FF passes.

Not run
=======

R31 ran the timing checks of sign-off and the project's clock tree, duty
and split checks only. Its power, the other project checks and the rest of
sign-off were not run.
