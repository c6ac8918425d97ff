..
   ===========================================================================
   r15_pin_plan.rst           Pin plan, dfi strip members and duty cycle
   ===========================================================================

==================================================
R15 to R18 Pin plan, dfi strip members, duty cycle
==================================================

Release 1.0 left the order of the pins to the pin placer, which packed each
interface at two tracks next to its port registers. The west streams took
32 um of the edge, the groups interleaved, and the pins moved whenever the
layout was run again. R15 replaced the pin placer by the pin plan of
section 7.4 of the specification, with the abstract committed and compared
by sign-off. R16 to R18 mended what the new layout showed. Each run rebuilt
the layout from the floorplan on the netlist of the frozen RTL, with 8
threads.

R15: pin plan
=============

The floorplan stage places every pin at a computed position
(``flow/pin_plan.tcl``), and the floorplan check compares every pin of a
layout with the plan. The plan's segments came out as follows::

    pins
      west_upper      332 pins at 0.288 um
      east_north      168 pins at 0.528 um
      east_centre       2 pins at 0.576 um
      east_south      168 pins at 0.528 um
      south_corner      3 pins at 0.576 um
      south_middle    113 pins at 0.576 um

Timing, slew and the clock checks of sign-off passed (``--only
slack,electrical,clocks``), with setup +69.5 ps at SS and hold +7.1 ps at
FF. The port registers came closer to their means, 19.8 ps at worst against
34.2 ps in R13, because each stands in a single column at its pin. The
``dfi_clk`` tree, however, spread its registers over 76.1 ps at SS, against
57.2 ps in R13 and a limit of 80 ps. Its latest registers, bits 276 to 287 of
SC0's burst registers, arrived through a functional clock gate that the
placer had put 40 um west of the strip, across SC0's macros::

    clkbuf_leaf_1__10746_  BUFx12f  103.4  96.7  arr 262.1 fanout 10
    clockgate$_72          ICGx2     68.0 146.9  arr 219.5 fanout 3
    clkbuf_leaf_15__10668_ BUFx12f   68.3 145.5  arr 163.0 fanout 6

R16: clock gates in the strip
=============================

The strip's members are the dfi registers, and the placer keeps every other
cell out of the region. R16 made the 76 clock gates of the dfi registers
members too. The ``dfi_clk`` spread fell to 58.6 ps at SS. The whole
sign-off run of R16 gave ``SIGNOFF PASS lugger_wdp: 30 passed``, the new
``rebuilt`` check of the committed abstract among them, but hold at FF was
only +0.6 ps, on an input path::

    hold/func/FF 0.000629 ns (at least 0), cmd_data[2] to u_cmd_ingress.command[2]$_DFF_P_/D

The pin table of R16 also gave the wire length of the port nets by
interface. The 168 ``dfi0_`` nets ran 9,767 um, 58 um each. Each DFI output
register is a scan flop with only QN, so an inverter follows it, and the
port buffer follows that. Neither cell was a member of the strip, so the
placer put the inverters west of the strip near the middle of the die and
the buffers in a column at x = 68 um, behind SC0's macro column::

    122.717 dfi0_wrdata[38]  output4250 BUFx3_ASAP7_75t_SL  68.202 152.82  pin at y 152.784
      driver _33113_ INVx2_ASAP7_75t_L  98.442 96.39

The same detour was in R13 (7,934 um), since the pins of SC0 face that
column in any order.

R17: output cells in the strip, and a tree of inverters
=======================================================

The timed clock controller runs and the duty cycle check, new in this
release, ran on R16. The duty cycle at SS, at the worse pairing of the
derates, missed 45% at the core controller's own flops (43.51%) and in the
``dfi_clk`` tree (43.36%), and passed at FF. R17 made two changes.

- The inverters and buffers between a DFI output register and its pin join
  the strip, in the floorplan and again after each repair that can add one
  (``strip_output_cells``). The ``dfi0_`` port nets fell from 9,767 um to
  407 um and the ``dfi1_`` nets from 3,379 um to 424 um.
- The trees were built of inverters, whose edges take turns so that the
  difference between rise and fall cancels in pairs. The builder made the
  trees deeper. ``core_clk`` insertion rose to 347.5 ps, the ``dfi_clk``
  spread to 97.3 ps, which failed the clock tree check, and the shortest
  phase fell to 42.4%. This change was dropped.

R18: buffer trees again
=======================

R18 keeps the output cells and the clock gates in the strip and builds the
trees of buffers as in R13. Sign-off and the project's checks ran on it as
given below. The duty cycle at SS still misses 45%, at 43.50% for
``core_clk`` and 43.73% for ``dfi_clk``. Section 8.4 of the specification
gives the cause: the pairing of a late rise with an early fall on the same
cells takes about 10% of the insertion delay, and the SLVT buffers pass a
fall later than a rise. The miss stands in ``signoff/pending``. The timed
controller runs, with the delays of the routed layout and no derates, keep
every phase above 48.38%.

Before and after
================

The following table compares release 1.0 (R13) with R18. Slacks and the
port register spread come from the whole sign-off run of each, the wire
lengths from ``make pin-table`` on each final DEF, overflow and route
length from the global route stage, and the hold cells from ``make
hold-cells``. The port register spread is the farthest port register from
the mean arrival of its clock, worst over the corners.

================================================= ================== ==================
Figure                                            R13 (release 1.0)  R18
================================================= ================== ==================
Setup, ``func`` and ``capture``, SS / FF          +68.2 / +259.3 ps  +94.5 / +279.3 ps
Setup, ``shift``, SS / FF                         +172.2 / +554.5 ps +253.1 / +578.1 ps
Hold, ``func`` and ``capture``, SS / FF           +22.6 / +7.6 ps    +26.1 / +5.7 ps
Hold, ``shift``, SS / FF                          +22.6 / +7.6 ps    +28.0 / +3.6 ps
Port registers, ``core_clk``                      6.2 ps             7.9 ps
Port registers, ``dfi_clk``                       34.2 ps            15.6 ps
Port registers, ``cfg_clk``                       0.7 ps             1.5 ps
Port nets, ``sec_`` / ``meta_`` / ``cmd_``        1,214 / 99 / 109   825 / 76 / 82 um
                                                  um
Port nets, ``dfi0_`` / ``dfi1_``                  7,934 / 3,371 um   407 / 424 um
Port nets, ``reg_`` / ``scan_`` / ``test_``       134 / 85 / 64 um   121 / 146 / 114 um
Global route overflow, final                      0                  0
Global route length                               481,208 um         481,844 um
``dfi_clk`` tree spread at SS                     57.2 ps            71.7 ps
Hold cells (needed in no mode)                    3,582 (2,025)      4,170 (2,321)
Placed cells                                      38,983             39,497
Power, workload at TT                             76.33 mW           76.39 mW
================================================= ================== ==================

The pin plan halved the spread of the ``dfi_clk`` port registers and cut
the port nets to a third. The scan and test nets grew, because those pins
now stand at the west end of the south segment while their chains run
over the whole width. The hold margin at FF fell from +7.6 to +3.6 ps, on
a scan input in ``shift``::

    hold/shift/FF 0.003577 ns (at least 0), scan_in[0] to u_ingress.skid_data[13]$_DFFE_PP_/SI

The flow repairs hold with a margin of 10 ps at both corners on its own
view of the port budgets, and the 588 more hold cells than in R13 sit
mostly between core registers (1,361 against 1,120). The ``dfi_clk`` tree
spreads further than in R13 because its latest branch, bits 265 to 287 of
SC0's burst registers, now stands at the height of SC0's data lanes. Both
stay within their limits and are listed as weak in the README.

R18 gave ``SIGNOFF PASS lugger_wdp: 29 passed``, with ``--record``, which
wrote its figures to ``runs/signoff.csv``. The project's checks ended with
``signoff-scripts: 11 passed, 1 open, 1 failed``. The open check is
``clock-duty``, listed in ``signoff/pending``. The failed one was the
floorplan check on the final layout, where the SRAM clock buffers had
matched the names of SC1's macros, so that the plan read back there put
the south pins 4 um east of the floorplan's. Once the plan read the macro
columns from the macros alone (commit ``ae50f7c``), the same check passed
on the same layout, with all 786 pins at their planned positions, and its
bad inputs failed as they must.

.. image:: r18_cells.png
   :width: 300
   :alt: Cells of R18 by unit, with the pin groups as bars outside the edges
