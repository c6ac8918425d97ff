..
   ===========================================================================
   r60_release_3_0.rst        Clean build and release 3.0
   ===========================================================================

==================================
R60 Clean build and release 3.0
==================================

R60 built release 3.0 from a clean checkout of commit ``72b4c83`` in an
empty build folder with 8 threads, in a checkout beside the locked files
so that the lock was compared too: ``make signoff SIGNOFF_FLAGS=--record``
built and signed off the tall slot at its three grades, then the square
slot at its two, each with the project's checks, and then ran ``signoff run
--release`` on all five configurations, one run after the other. With
``--record`` the first five runs wrote their figures to
``runs/signoff.csv`` and compared none; the release runs then compared
every figure with those rows. It took 118 minutes and ended with
``== signoff passed``. A first attempt on ``ce01f7d`` stopped at the views:
the constraints' ``dfi_period`` line had two spaces, which the writer of
the resolved constraints did not read as a setting from the environment
(fixed in ``72b4c83``).

The tall slot's layout is new: its flow runs at 833.3 / 750 ps with the
dfi side of ``runs/r56_grade_10667.rst``, so its synthesized netlist,
final DEF and final netlist change, and they equal R59's byte for byte.
No RTL, constraint of the square slot's periods or square slot setting
changed, so the square slot's files are byte for byte those of release 2.3
(R55):

=========================== ==================================================================
File                        SHA-256
=========================== ==================================================================
Tall, final DEF             ``81edd40ffd7948cfec4e5e48432df0950cdac7ad1f4be68c8d8673188b8d1518``
Tall, final netlist         ``13060c59e15873ffb84c1c7446ece3c8978d02b499198ac975af6fe3e7a3d6fd``
Tall, synthesized netlist   ``3c7100751023fa25f563eafa9cf4ea0356783b9f61f441602b8c0b21a07f13eb``
Square, final DEF           ``43416c90b74204caa8005f5f6dcd8485844aa0fc6b954000952ff4c16ad7abb6``
Square, final netlist       ``780148a6f7be8f184f4df9b682b1ccb34e02983e0744905bf4913ae807238f00``
Square, synthesized netlist ``77d7c8f97003eaa56b8666f7085326b517e3a0ba6d222767f67eadf547070b2f``
=========================== ==================================================================

Verdicts
========

The verdict lines of the ten sign-off runs and of the project's checks
were, in the order of the run (the last five under ``--release``)::

    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lugger_wdp_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lugger_wdp_10667: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-scripts: 42 passed, 3 open, 0 failed
    == signoff of the tall slot passed
    SIGNOFF PASS lugger_wdp_square: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lugger_wdp_square_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-scripts: 35 passed, 2 open, 0 failed
    == signoff of the square slot passed
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_10667: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    == signoff passed

The project's checks of the tall slot gave 42 passed and 3 open, the duty
cycle at each of its three grades (``clock-duty@1000``, ``@1200`` and
``@10667`` in ``signoff/pending``); those of the square slot 35 passed and
2 open, its two duty rows. The new ``test-pin-paths`` check passed in both
slots::

    ok    scan_en        u_dfi_clock.u_scan_en_sync.stage_1$_DFF_P_/D         dfi_clk        546.8       750.0       203.2
    ok    scan_en        u_dfi_clock.u_scan_en_sync.stage_1$_DFF_P_/D         dfi_clk        904.9       937.5        32.6

(the first line the tall slot's, the second the square's). The clock
controller testbench passed 486 runs on the tall slot's SDF at SS and at
FF, the 81 runs at the 750 ps PLL period among them, with every phase at
the dfi registers at 48.0% or more at SS, and 405 on the square's. The
timed copy with a slow OR fall failed all 324 timed dfi runs of the tall
slot.

Figures of the 10,667 MT/s grade
================================

The following table gives the grade's targets against R60's figures, all
from the sign-off of ``lugger_wdp_10667`` unless named as the project's
own check.

============================================ ==================== ===================================
Target                                       Limit                R60
============================================ ==================== ===================================
Setup at SS, func and capture                >= 0 ps              +54.1 ps, ``dfi1_wrdata[54]``
Setup at SS, shift                           >= 0 ps              +121.0 ps
Hold at FF, all three modes                  >= 0 ps              +7.6 ps, ``sec_data[237]``
DFI output at the first routed run           +20 ps (plan)        +54.1 ps at sign-off
Insertion at the output registers, first     <= 170 ps (plan)     156.6 / 162.4 / 169.3 ps
tree
Insertion and skew, own check, SS            <= 350, <= 80 ps     core 333.3, 64.5 ps; dfi 219.6, 65.0 ps
Port registers about their mean              <= 37.5 ps           29.7 ps
SLVT share, own check                        <= 35%               6.46%
Static IR drop, 7.5 and 1.875 mW macros      <= 2.5%              11.00 mV, 1.57%
Standard-cell power of the workload, TT      <= 18.5 mW           18.38 mW
Write throughput                             >= 28.4 GB/s         28.444 GB/s
Ingress                                      >= 1.0               1.000
Duty cycle, own check, SS                    >= 45%               41.20% core, 42.67% dfi (open)
Coverage, lines and branches                 >= 90%               100%, 97.934%
Mutants, all and control                     all                  30/30, 20/20
============================================ ==================== ===================================

The drop map of the grade (``make ir-map`` on R60's sign-off of
``lugger_wdp_10667``) is ``runs/r60_ir_map.png``; its worst points are the
64x28 macros, as in release 2.0::

    VDD: worst 10.22 mV, 1.460% at u_meta_queue.u_sram_0_0.u_macro (44.03, 192.05)
    VSS: worst 11.00 mV, 1.572% at u_meta_queue.u_sram_1_0.u_macro (97.28, 45.70)

At the detailed placement the band held 39.8% of its free rows and the
dfi strip 18.2% (``make region-density``). The floorplan check passed on
the final layout of each slot.

Not run or not judged: the top-level testbench runs on the netlists only
at each grade's own periods; the timed controller runs of the square slot
stay at 833.3 to 1,000 ps, since its layout is not built for 750 ps.

R61 Clean build of the release commit
=====================================

R61 rebuilt commit ``371cbdb``, which adds the views' timing models of
``shift`` and ``capture``, the CI scripts' new file of the FIFO depth
benches, the documents and R60's ``runs/signoff.csv``, from a clean
checkout beside the locked files with ``make signoff`` and 8 threads, with
no ``--record``, so each run compared its figures with the committed rows.
Both slots' final DEFs and netlists equal R60's byte for byte, and
``build/views/`` holds the six new models. It took 124 minutes. Its verdicts::

    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_10667: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-scripts: 42 passed, 3 open, 0 failed
    == signoff of the tall slot passed
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-scripts: 35 passed, 2 open, 0 failed
    == signoff of the square slot passed
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_10667: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    == signoff passed
