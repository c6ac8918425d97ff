..
   ===========================================================================
   r08_core_trunk.rst         Core clock trunk, second attempt
   ===========================================================================

=======================================
R8 Core clock trunk and sign-off
=======================================

R5 dropped the plan's placed trunk for ``core_clk`` because the tree
builder, given the trunk's tap and the gated nets below it, balanced
nothing. Each gated net got a small tree of its own (26 to 68 ps of
latency), and in one trial ``dfi_clk`` got no tree at all. The builder had
also removed trunk buffers that were placed ahead of it, because only their
nets had been marked ``dont_touch``, which it ignores.

Commit ``8190548`` marks the trunk buffer instances ``dont_touch`` once
they are wired and runs the builder from the clock port as before. The
builder keeps the three ``BUFx16f`` buffers and balances every branch below
the tap. At the clock tree stage the free registers arrive at 270.7 to
287.6 ps, the gated ones at 270.5 to 288.2 ps and the SRAM clock pins at
289.1 to 302.4 ps, a spread of 32 ps.

Two further faults showed in trial runs of this layout and are fixed in the
same commit:

- ``electrical`` failed with ``port_buffers: 1 ports meet logic with no
  buffer or pad between: dfi_rst_n``. Setup repair had removed the port
  buffer of ``dfi_rst_n``. The buffers on port nets are now marked
  ``dont_touch`` after ``repair_design``.
- The sign-off extraction left the trunk nets unannotated in all nine mode
  and corner runs, because they had the names of their buffers, which made
  the trunk look 35 ps faster and the recorded skew 83.5 ps. The nets now
  have names of their own and every net is annotated.

A doubled width of 0.064 um was drawn by the router as minimum-width taper
(DRT-9973 on 5 nets), because M6 and M7 accept only the widths of their
width table. The rule uses 0.16 um, the first wide width, and routes with
0 violations.

The whole sign-off run with ``--record`` then gave
``SIGNOFF PASS lugger_wdp: 28 passed``, and ``signoff-scripts: 6 passed,
0 failed``. The following table compares R7 and R8.

=================================== ================= =================
Figure                              R7                R8
=================================== ================= =================
Setup slack, SS (func, capture)     +76.0 ps          +43.7 ps
Setup slack, SS (shift)             +128.8 ps         +219.7 ps
Hold slack, FF (all modes)          +5.4 ps           +6.9 ps
Hold slack, SS (all modes)          +30.8 ps          +21.7 ps
Clock latency (largest, sign-off)   248.5 ps          260.9 ps
Clock skew (sign-off)               51.9 ps           51.7 ps
``core_clk`` insertion, func SS     257.7 ps          309.8 ps
Clock-pin slew at TT                43.1 ps           43.2 ps
IR drop, VDD                        2.31%             2.31%
Placed cells (no fill or taps)      38,843            39,402
SLVT share                          2.54%             5.17%
Router violations, DRC              0, 0              0, 0
=================================== ================= =================

The trunk costs about 32 ps of setup slack and about 650 hold buffers,
because the core tree now arrives about 30 ps after the dfi tree and the
shift paths between the two trees need more hold padding. The controller
takes 89 ps, over its budget of 70 ps, while the trunk (73 ps) and the tree
(122 ps) stay inside theirs.

``make signoff`` from a clean checkout of commit ``d2bc6ab``, which holds
the recorded figures, rebuilt everything to GDS and gave
``SIGNOFF PASS lugger_wdp: 29 passed`` (``record`` 23 of 23 within 2%) and
``signoff-scripts: 6 passed, 0 failed``.
