..
   ===========================================================================
   r36_release_1_4.rst        Counter change in metal and release 1.4
   ===========================================================================

==============================================
R36 Counter change in metal and release 1.4
==============================================

R36 built the design in the work tree on the way to commit ``3189c5d``,
in an empty build folder with 8 threads: the base layers from the RTL of
release 1.3, then the counter change in metal alone (``make eco``), the
views, the whole sign-off and the project's own checks (``make signoff``).
R37 rebuilt it from a clean checkout of the release commit, as the last
section gives.

Base layers
===========

``make base-rtl`` undid ``eco/counter_saturation.patch`` in a copy of
``rtl/`` and checked that the patch leads back to the shipped RTL. The
synthesis of that copy equals release 1.3's netlist in every line but its
comments, and the layout stages ran as in R32, in 521 s from synthesis to
the final database. ``make base-digest`` gave::

    base layers 15dea5fc5df063ca24d1075ce8e1d7b96f2c639b90c298e99294ce9d434401d3  372358 cells, 1204 rows
    == base layers equal to release 1.3's

which is the digest of the final DEF of release 1.3's own clean build
(R34), committed in ``eco/base_1_3.digest``. A copy with one spare a site
off its place gave another digest (``make base-digest-bad``).

The change
==========

``make eco`` applied ``eco/counter_saturation.changes``, the list that
``make eco-patch`` regenerated from this build's base netlist and the
synthesis of the shipped RTL, byte for byte equal to the committed one.
The stage logged::

    base layers: 372358 cells unchanged
    metal ECO: 230 edits, 185 nets routed again, 4 s

No cell was added, removed, resized or moved, the router left no violation
and ``check_antennas`` none, and the changed DEF has the base layers'
digest (``make eco-digest``). The change takes 85 spares, by kind 25 NOR2,
11 NAND2, 10 AOI22, 8 OAI22, 8 XOR2, 12 AO22 and 11 inverters, from the
15 islands listed in section 2.5 of the integration notes, and no flop or
buffer. It adds 5,270 um of wire (360,577 um in all, against 355,307 um).
Spares left by region and kind, from ``make spare-cells``:

========== ===== ===== ===== ===== ===== ===== ===== ===== =====
Region     aoi   oai   nand  nor   xor   mux   inv   buf   flop
========== ===== ===== ===== ===== ===== ===== ===== ===== =====
core_1_1   1     1     6     1     2     1     15    6     12
core_2_1   1     1     4     1     1     1     5     3     6
core_1_2   5     5     10    10    5     5     15    5     10
core_2_2   1     1     2     2     1     1     3     1     2
core_1_3   9     9     18    18    9     9     27    9     18
dfi        13    15    30    24    14    11    44    16    32
cmd        1     1     2     2     1     1     3     1     2
reg        1     1     1     1     1     1     3     1     2
========== ===== ===== ===== ===== ===== ===== ===== ===== =====

Sign-off
========

The sign-off command, run by ``make signoff`` on the changed layout, passed
every check but two. The frozen table then held an exception for the spare
cells, which matched no change, since the kept items do not change for
spares that keep their places and masters; sign-off fails such an entry,
and ``3189c5d`` takes it out. The record check failed on the setup slack,
recorded for R32 as +92.4 ps; ``signoff run --record --only slack``
renewed it. The lines of the two, and of the checks that judge the
change, were::

    PASS  equiv        6 of 6 items passed, 1268 s
    PASS  rtl          7 of 7 items passed, 1818 s
    PASS  slack        63 of 63 items passed, 125 s
    PASS  electrical   19 of 19 items passed, 118 s
    FAIL  frozen       7 of 8 items passed, 132 s
            fail listed: 1 frozen.except names that match no change: spare_*
    PASS  gatesim      24 of 24 items passed, 1856 s
    PASS  mutants      2 of 2 items passed, 1914 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
    FAIL  record       23 of 24 items passed, 0 s
            fail setup_slack_ns: 0.024476, recorded as 0.092353 (within 0.02)
    SIGNOFF FAIL lugger_wdp (not signed off): 29 passed; failed: frozen, record; not applicable: antenna, levels, faults

``equiv`` compares the changed netlist with the synthesis of the shipped
RTL, and ``rtl`` with the shipped RTL itself; both prove every register.
Trial 45 of R35, whose layout this build equals in every DEF record, had
passed the frozen table without the exception (7 of 7). The lock passed
in the work tree (2 of 2).

The project's own checks ended with ``signoff-scripts: 29 passed, 1 open,
0 failed``; the open check is ``clock-duty``, as in release 1.3, with the
same figures. The new checks passed: the base digest and its bad input,
the changed layout's digest, the change list against its generator, the
list's check over every count and step and its bad input (a list without
one load move of the lost count), and the saturation runs::

    ok    counter=mismatch    94842 core cycles     2 s
    ok    counter=poison      94667 core cycles     3 s
    ok    counter=refused     73287 core cycles     2 s
    ok    counter=lost       135182 core cycles     3 s

on the RTL, the same four on the changed netlist (9 to 18 s each), and
the eight counter mutants, each caught by a saturation run.

Worst paths
===========

The following table gives the worst setup and hold path of each mode and
corner at sign-off, with 5% derate and extracted parasitics.

======== ====== ====== ========= ============================== ==============================================
Mode     Corner Check  Slack     From                           To
======== ====== ====== ========= ============================== ==============================================
func     SS     setup  +24.5 ps  ``u_cmd_ingress.lost_count``   ``u_cmd_ingress.lost_count[3]``
                                 ``[10]``
func     SS     hold   +28.4 ps  ``u_sequencer_1``              ``u_sequencer_1.dfi_wrdata[33]`` scan input
                                 ``.dfi_wrdata[23]``
func     FF     setup  +283.3 ps ``sec_index[5]``               ``u_ingress.busy_group[7]``
func     FF     hold   +3.7 ps   ``sec_data[214]``              ``u_ingress.skid_data[214]``
shift    SS     setup  +220.7 ps ``dfi_rst_n``                  ``u_sequencer_0.dfi_wrdata[79]``
shift    SS     hold   +28.4 ps  ``u_sequencer_1``              ``u_sequencer_1.dfi_wrdata[33]`` scan input
                                 ``.dfi_wrdata[23]``
shift    FF     setup  +570.1 ps ``dfi_rst_n``                  ``u_sequencer_0.dfi_wrdata[79]``
shift    FF     hold   +9.9 ps   ``u_sequencer_1``              ``u_sequencer_1.dfi_wrdata[72]`` scan input
                                 ``.dfi_wrdata[65]``
capture  SS     setup  +24.5 ps  ``u_cmd_ingress.lost_count``   ``u_cmd_ingress.lost_count[3]``
                                 ``[10]``
capture  SS     hold   +28.4 ps  ``u_sequencer_1``              ``u_sequencer_1.dfi_wrdata[33]`` scan input
                                 ``.dfi_wrdata[23]``
capture  FF     setup  +283.3 ps ``sec_index[5]``               ``u_ingress.busy_group[7]``
capture  FF     hold   +3.7 ps   ``sec_data[214]``              ``u_ingress.skid_data[214]``
======== ====== ====== ========= ============================== ==============================================

The worst setup path at SS runs from the count registers above the split
of LOST_COUNT through the tree that finds them all ones, the carry out and
the OR at bit 3's register input. The hold at FF fell from +4.4 ps to
+3.7 ps (3.66) on the ``sec_data[214]`` input, a path that the change did
not edit, 0.06 ps above the 3.6 ps that this release keeps.

The edited paths are those into the 64 count registers. ``make eco-slack``
gave their worst slack on sign-off's parasitics:

======== ====== ========== ========== ====================================================
Mode     Corner Setup      Hold       Worst setup path
======== ====== ========== ========== ====================================================
func     SS     +24.5 ps   +102.6 ps  ``lost_count[10]`` to ``lost_count[3]``
shift    SS     +227.8 ps  +102.6 ps  ``core_rst_n`` to ``lost_count[1]``
capture  SS     +24.5 ps   +102.6 ps  ``lost_count[10]`` to ``lost_count[3]``
func     FF     +524.9 ps  +40.9 ps   ``lost_step_q[0]`` to ``lost_count[3]``
shift    FF     +622.8 ps  +40.9 ps   ``core_rst_n`` to ``lost_count[3]``
capture  FF     +524.9 ps  +40.9 ps   ``lost_step_q[0]`` to ``lost_count[3]``
======== ====== ========== ========== ====================================================

The hold of the edited paths is set by each counter's own bit 15, which
the change did not lengthen.

Before and after
================

The following table compares the changed layout with release 1.3 (R32).

=============================================== =============== ===============
Figure                                          R32             R36
=============================================== =============== ===============
Setup at SS, func and capture                   +92.4 ps        +24.5 ps
Hold at FF                                      +4.4 ps         +3.7 ps
Insertion delay, core and dfi                   316.3, 231.1 ps 316.3, 231.1 ps
Skew, core and dfi                              68.4, 39.1 ps   68.3, 39.1 ps
Duty cycle at SS, core and dfi                  42.98, 44.35%   42.98, 44.35%
IR drop                                         2.29%           2.29%
Standard-cell power of the workload at TT       14.523 mW       14.528 mW
Total power                                     67.289 mW       67.294 mW
Wire length                                     355,307 um      360,577 um
Branch coverage, own bench                      99.6%           98.0%
Mutants caught by the own bench, all            29 of 30        30 of 30
Spares taken                                    0               85
=============================================== =============== ===============

The used spares draw no dynamic power in the workload, since no count
steps there, and their leakage is the same as when they were tied. The
0.005 mW of standard-cell power that the change adds lies in the logic of
``u_sequencer_1``, ``u_fifo_1``, ``u_ingress`` and ``u_packer_1``, beside
the islands, whose wires the router moved when it routed the changed nets
again. Release 1.4's target allowed the used spares' switching above R32,
which is nothing here, so it is missed by that 0.005 mW. The branches of
the saturation limit are reached only by the saturation runs, outside the
sign-off bench, which takes its branch coverage from 99.6% to 98.0%.

What was not checked
====================

The saturation runs read the counts through the register port, so they
show the counts after each step but not the cycle in which each step
lands; the counts that they read agree with the model. The lost count's
run assumes ``FIFO_DEPTH`` 6. ``make eco-slack`` times the edited paths on
sign-off's parasitics with the router's timer, not with the sign-off
command itself.

R37 Clean rebuild and release 1.4
=================================

Commit ``3189c5d`` was cloned into a new folder outside the work tree, with
``build/`` a link to an empty folder, and ``make signoff`` built the base
layers from the RTL with the change undone (synthesis and layout stages
499 s), applied the change, wrote the views and ran the whole sign-off and
the project's own checks, in 3,133 s. The base layers' digest equals
release 1.3's (``15dea5fc...``), and the changed DEF equals that of R36 in
every record but its date. The lock has no locked copy beside that
folder, so sign-off took it as not applicable there. The sign-off command
ended::

    PASS  frozen       7 of 7 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 1640 s
    PASS  rtl          7 of 7 items passed, 1643 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: lock, antenna, levels, faults

The project's own checks ended with ``signoff-scripts: 29 passed, 1 open,
0 failed``, the open check being ``clock-duty``, and the make target with
``== signoff passed``. ``signoff run signoff/lugger_wdp.toml --release``
on that build then gave ``SIGNOFF PASS lugger_wdp: 30 passed`` (lock not
applicable, 1,272 s), and in the work tree, where the lock is compared
too, ``SIGNOFF PASS lugger_wdp: 31 passed``. ``signoff lock`` gave
``LOCK PASS``. The landing checks (``.ci/run``, with an empty home
folder, on a clone of ``61c2131``) passed (``ci: 7 passed, 0 failed``) in
28 minutes, while the clean rebuild ran beside them on the same machine.

R38 Testbench build after the release
=====================================

The landing checks of ``61c2131`` took 28 minutes, against about 7 for
release 1.3. The simulator inlines every task that a process calls, and
the saturation runs had grown the main process of the testbench from about
129,000 to 197,000 lines of generated code, whose build took 8 minutes
against 3 for release 1.3's (both measured with the sign-off command's
options on this machine). Commit ``b1ce0cd`` starts the saturation runs in
a process of their own and judges the ready outputs after a reset in one
process of their own, in place of a fork inside the reset task. The main
process is then 133,000 lines and the build 3.7 minutes. The runs and
their checks are unchanged. ``signoff run --only
design,bench,coverage,mutants,gatesim`` on the work tree passed in 4
minutes (mutants 100% and 100% by the design's own bench, coverage 100.0%
and 98.0%), the saturation runs passed on the RTL and on the changed
netlist, the eight counter mutants were caught, and the Gray pointer check
passed its 21 runs. The landing checks (``.ci/run`` on a clone of
``b1ce0cd``, empty home folder, nothing else running) then passed in 6.2
minutes. The layout and every other check are those of R37.
