..
   ===========================================================================
   r13_eco_signoff.rst        Repair on the routed wires and sign-off
   ===========================================================================

=======================================
R13 Repair on routed wires, sign-off
=======================================

Commit ``1b8346a`` adds the stage ``10_eco`` between detailed routing and
fill. It reads the routed database with the parasitics of the routed wires,
lets the test pins switch, which case analysis holds in every mode, and
repairs slew, capacitance and fanout. Only new and resized cells are
legalized, and only the nets they touch are routed again. On the layout of
R12 it found the one net that sign-off had failed::

    u_dfi_clock.u_test_mode_sync.stage_1$_DFF_P_/D  320.00  347.07  -27.07 (VIOLATED)
    u_cfg_reset_sync.u_bypass_inv/Y                 320.00  342.14  -22.14 (VIOLATED)
    eco: 1 cells resized, 2 nets routed again

The inverter was resized, the two nets were routed again with 0 router
violations, and no cell moved. Every other stage is that of R12. The whole
sign-off run, with ``--record`` to write ``runs/signoff.csv``, ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  placement    4 of 4 items passed, 151 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 397 s
    PASS  electrical   19 of 19 items passed, 398 s
    PASS  corners      14 of 14 items passed, 400 s
    PASS  slack        63 of 63 items passed, 401 s
    PASS  grid         7 of 7 items passed, 475 s
    PASS  crossings    13 of 13 items passed, 562 s
    PASS  routing      6 of 6 items passed, 865 s
    PASS  bench        18 of 18 items passed, 908 s
    PASS  coverage     3 of 3 items passed, 918 s
    PASS  rtl          7 of 7 items passed, 929 s
    PASS  macros       11 of 11 items passed, 972 s
    PASS  clocks       24 of 24 items passed, 1089 s
    PASS  exceptions   3 of 3 items passed, 1090 s
    PASS  constrained  26 of 26 items passed, 1090 s
    PASS  sdc          35 of 35 items passed, 1091 s
    PASS  gatesim      24 of 24 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1155 s
    PASS  power        6 of 6 items passed, 1187 s
    PASS  ir           2 of 2 items passed, 1279 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lugger_wdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout (``signoff-scripts: 8
passed, 0 failed``), each with its bad input failing, and ``make views``
wrote every view and read each mode's resolved constraints back at SS and
FF.

Worst paths
-----------

The following table gives the worst setup and hold path of each mode at SS
and FF, from the sign-off command's own timing reports (``setup.rpt`` and
``hold.rpt`` of each mode and corner).

======= ====== ====== ========= ============================================= ================================================
Mode    Corner Check  Slack     Start point                                   End point
======= ====== ====== ========= ============================================= ================================================
func    SS     setup  +68.2 ps  ``sec_index[5]`` (input, ``core_clk``)        ``u_ingress.busy_group[13]``
func    SS     hold   +22.6 ps  ``u_sequencer_0.dfi_wrdata[58]``              ``u_sequencer_0.burst_data[0][49]``
func    FF     setup  +259.3 ps ``u_sequencer_0.dfi_wrdata[51]``              ``dfi0_wrdata[51]`` (output)
func    FF     hold   +7.6 ps   ``u_sequencer_0.burst_data[1][171]``          ``u_sequencer_0.burst_data[0][171]``
shift   SS     setup  +172.2 ps ``dfi_rst_n`` (input)                         ``u_sequencer_0.dfi_wrdata[49]``
shift   SS     hold   +22.6 ps  ``u_sequencer_0.dfi_wrdata[58]``              ``u_sequencer_0.burst_data[0][49]``
shift   FF     setup  +554.5 ps ``dfi_rst_n`` (input)                         ``u_sequencer_0.dfi_wrdata[49]``
shift   FF     hold   +7.6 ps   ``u_sequencer_0.burst_data[1][171]``          ``u_sequencer_0.burst_data[0][171]``
capture SS     setup  +68.2 ps  ``sec_index[5]`` (input, ``core_clk``)        ``u_ingress.busy_group[13]``
capture SS     hold   +22.6 ps  ``u_sequencer_0.dfi_wrdata[58]``              ``u_sequencer_0.burst_data[0][49]``
capture FF     setup  +259.3 ps ``u_sequencer_0.dfi_wrdata[51]``              ``dfi0_wrdata[51]`` (output)
capture FF     hold   +7.6 ps   ``u_sequencer_0.burst_data[1][171]``          ``u_sequencer_0.burst_data[0][171]``
======= ====== ====== ========= ============================================= ================================================

The hold paths are scan chain hops into the ``SI`` pin, whose hold check
the kit's scan flop keeps whatever ``SE`` is. They are clocked by
``dfi_clk`` in ``func`` and ``capture`` and by ``shift_clk`` in ``shift``.

Scan flops in the shift timing
------------------------------

Timing repair reads ``shift`` through ``flow/shift_repair.sdc``, while
sign-off reads ``constraints/shift.sdc``. The sign-off command's timing
facts (``sta.tsv`` of each mode and corner) list the clock of every
register clock pin and the endpoints it timed, as the following table
gives.

======= ======================================================== ================================
Mode    Register clock pins by clock (SS and FF alike)            Endpoints timed, setup and hold
======= ======================================================== ================================
func    7,760 ``core_clk``, 1,643 ``dfi_clk``, 128 ``cfg_clk``    22,062 and 20,722
shift   9,513 ``shift_clk``, 9 ``core_clk``, 9 ``dfi_clk``        26,146 and 20,079
capture 7,760 ``core_clk``, 1,643 ``dfi_clk``, 128 ``shift_clk``  27,075 and 20,689
======= ======================================================== ================================

In ``shift`` the 18 registers left on ``core_clk`` and ``dfi_clk`` are the
clock controllers' own flops (test mode, scan enable and capture enable
synchronizers, the capture window and its edge flop, nine in each), which
are not scanned. The 9,513 on ``shift_clk`` are the 9,507 scan flops of the
final netlist and the six reset synchronizer flops. One chain hop from the
shift hold report at FF, with the designed ``shift_clk`` branch to the dfi
controller::

    Startpoint: u_sequencer_0.burst_data[1][171]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by shift_clk)
    Endpoint: u_sequencer_0.burst_data[0][171]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by shift_clk)
         1    8.8996    0.0195    0.0089    0.0089 ^ shift_clk (in)
         3    5.5943    0.0077    0.0125    0.0213 ^ shift_root/Y (BUFx16f_ASAP7_75t_SL)
         1    4.8421    0.0077    0.0107    0.0320 ^ shift_dfi_line_1/Y (BUFx6f_ASAP7_75t_SL)
         ...
                        0.0236    0.0058    0.1786 ^ u_sequencer_0.burst_data[1][171]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1313    0.0154    0.0383    0.2169 v u_sequencer_0.burst_data[1][171]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                        0.0154    0.0001    0.2169 v u_sequencer_0.burst_data[0][171]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                            0.0076   slack (MET)

Clock trees and hold cells
--------------------------

The project's clock tree check (``make clock-trees``) gave the following
figures with extracted parasitics.

=============================================== ==================== ====================
Figure                                          SS                   FF
=============================================== ==================== ====================
``core_clk`` insertion and skew, func           306.3 ps, 34.3 ps    190.2 ps, 20.7 ps
``dfi_clk`` insertion and skew, func            245.2 ps, 57.2 ps    166.9 ps, 50.9 ps
``cfg_clk`` insertion and skew, func            110.7 ps, 1.8 ps     68.8 ps, 2.2 ps
``shift_clk`` mean arrival, core / dfi / cfg    332.8 / 328.2 /      207.4 / 203.9 /
                                                325.2 ps             196.9 ps
Spread of the three means in shift              7.7 ps               10.5 ps
=============================================== ==================== ====================

The hold cell count (``make hold-cells``) compares as follows with the
layout before the shift distribution was designed. Power, IR drop and the
insertion in ``func`` come from the same sign-off runs.

=================================== ================= =================
Figure                              R8                R13
=================================== ================= =================
Hold cells                          4,370 (11.12%)    3,582 (9.21%)
Hold cells needed in func           2,043             1,539
Hold cells needed in shift          1,474             1,140
Hold cells needed in capture        2,043             1,539
Hold cells needed in no mode        2,312             2,025
Placed cells (sign-off)             39,402            38,983
Hold slack at FF, in each mode      +6.9 ps           +7.6 ps
Power on the workload, TT           76.84 mW          76.33 mW
IR drop, worst rail                 2.31%, 16.2 mV    2.29%, 16.1 mV
``core_clk`` insertion, func SS     309.8 ps          306.3 ps
``dfi_clk`` insertion, func SS      245.4 ps          245.2 ps
Port skew (sign-off)                30.1 ps           34.2 ps
Clock skew (sign-off)               51.7 ps           53.5 ps
=================================== ================= =================

About half of the hold cells are needed in no mode at the end of the flow.
Most of them were added on placement estimates and on global routes, where
the delays differ from the extracted ones. They were left in place.

Pictures
--------

``r13_cells.png`` is the placement view of the README. ``r13_routed.png``
is the routed layout, and ``r13_congestion.png`` the usage of the global
route gcells of this run over all layers, where the blocked tracks over the
macros count as used, so the macros show orange.
