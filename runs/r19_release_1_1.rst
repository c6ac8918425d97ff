..
   ===========================================================================
   r19_release_1_1.rst        Clean rebuild and release 1.1
   ===========================================================================

=======================================
R19 Clean rebuild and release 1.1
=======================================

Commit ``2f8309f`` was cloned into a new folder, with ``build/`` a link to
an empty folder, and ``make signoff`` rebuilt the design from synthesis to
GDS with 8 threads, wrote the views, ran the whole sign-off and the
project's own checks. It took 1,650 s, 443 s of it in the flow. Every
figure equals that of R18, so the ``record`` check compares them with
``runs/signoff.csv`` and passes, and the ``rebuilt`` check finds the new
abstract equal to the committed one. The sign-off command ended as
follows::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  placement    4 of 4 items passed, 178 s
    PASS  grid         7 of 7 items passed, 211 s
    PASS  electrical   19 of 19 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 233 s
    PASS  corners      14 of 14 items passed, 235 s
    PASS  slack        63 of 63 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  crossings    13 of 13 items passed, 300 s
    PASS  macros       11 of 11 items passed, 360 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  coverage     3 of 3 items passed, 472 s
    PASS  rtl          7 of 7 items passed, 568 s
    PASS  bench        18 of 18 items passed, 569 s
    PASS  gatesim      24 of 24 items passed, 607 s
    PASS  drc          3 of 3 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  routing      6 of 6 items passed, 647 s
    PASS  power        6 of 6 items passed, 717 s
    PASS  clocks       24 of 24 items passed, 773 s
    PASS  exceptions   3 of 3 items passed, 773 s
    PASS  constrained  26 of 26 items passed, 775 s
    PASS  sdc          35 of 35 items passed, 776 s
    PASS  ir           2 of 2 items passed, 825 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks ended with ``signoff-scripts: 12 passed, 1 open,
0 failed``. The open check is ``clock-duty``, the duty cycle from sign-off
timing at SS, which stands in ``signoff/pending`` (43.50% on ``core_clk``
and 43.73% on ``dfi_clk`` against 45%). The bad inputs of the floorplan
check, scan shift, the four-state reset run, the clock trees, the duty
cycle, the controller netlist and the timed controllers each failed as
they must. ``make views`` wrote every view, the SDF files among them, and
read each mode's resolved constraints back at SS and FF, and the read-back
of an exception on a missing pin failed as it must. The make target ended
with ``== signoff passed``.

On the same checkout and build, ``signoff run signoff/lugger_wdp.toml
--release`` then applied the release bars, under which nothing may be open.
It took 956 s and ended as follows::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  lvs          7 of 7 items passed, 173 s
    PASS  crossings    13 of 13 items passed, 183 s
    PASS  macros       11 of 11 items passed, 310 s
    PASS  electrical   19 of 19 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 317 s
    PASS  slack        63 of 63 items passed, 319 s
    PASS  corners      14 of 14 items passed, 319 s
    PASS  rtl          7 of 7 items passed, 381 s
    PASS  power        6 of 6 items passed, 549 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  routing      6 of 6 items passed, 763 s
    PASS  clocks       24 of 24 items passed, 832 s
    PASS  exceptions   3 of 3 items passed, 832 s
    PASS  constrained  26 of 26 items passed, 833 s
    PASS  sdc          35 of 35 items passed, 834 s
    PASS  bench        18 of 18 items passed, 842 s
    PASS  coverage     3 of 3 items passed, 851 s
    PASS  drc          3 of 3 items passed, 876 s
    PASS  gatesim      24 of 24 items passed, 898 s
    PASS  mutants      2 of 2 items passed, 949 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths
===========

The following lines of the sign-off report give the worst path of each
kind, mode and corner of R19. Capture equals func on every path, because
the same clocks reach the same registers.

::

    hold/capture/FF          0.005654 ns (at least 0), u_sequencer_0.dfi_wrdata[91]$_SDFF_PP0_/QN to u_sequencer_0.burst_data[1][54]$_DFFE_PP_/SI
    hold/capture/SS          0.026052 ns (at least 0), sec_index[2] to u_ingress.skid_index[2]$_DFFE_PP_/D
    hold/func/FF             0.005654 ns (at least 0), u_sequencer_0.dfi_wrdata[91]$_SDFF_PP0_/QN to u_sequencer_0.burst_data[1][54]$_DFFE_PP_/SI
    hold/func/SS             0.026052 ns (at least 0), sec_index[2] to u_ingress.skid_index[2]$_DFFE_PP_/D
    hold/shift/FF            0.003577 ns (at least 0), scan_in[0] to u_ingress.skid_data[13]$_DFFE_PP_/SI
    hold/shift/SS            0.027964 ns (at least 0), scan_in[0] to u_ingress.skid_data[13]$_DFFE_PP_/SI
    output_hold/capture/FF   0.071489 ns (at least 0), u_meta_queue.meta_ready_q$_SDFF_PP0_/QN to meta_ready
    output_hold/capture/SS   0.14843 ns (at least 0), u_meta_queue.meta_ready_q$_SDFF_PP0_/QN to meta_ready
    output_hold/func/FF      0.054507 ns (at least 0), u_register_port.reg_rdata[21]$_DFFE_PP_/QN to reg_rdata[21]
    output_hold/func/SS      0.12291 ns (at least 0), u_register_port.reg_rdata[21]$_DFFE_PP_/QN to reg_rdata[21]
    output_hold/shift/FF     0.058369 ns (at least 0), u_sequencer_1.dfi_wrdata[30]$_SDFF_PP0_/QN to scan_out[14]
    output_hold/shift/SS     0.13562 ns (at least 0), u_ingress.gen_subchannel[1].gen_macro[0].buffer_data[10]$_DFFE_PP_/QN to scan_out[3]
    output_setup/capture/FF  0.30738 ns (at least 0), u_sequencer_0.dfi_wrdata[23]$_SDFF_PP0_/QN to dfi0_wrdata[23]
    output_setup/capture/SS  0.13516 ns (at least 0), u_sequencer_0.dfi_wrdata[12]$_SDFF_PP0_/QN to dfi0_wrdata[12]
    output_setup/func/FF     0.30738 ns (at least 0), u_sequencer_0.dfi_wrdata[23]$_SDFF_PP0_/QN to dfi0_wrdata[23]
    output_setup/func/SS     0.13516 ns (at least 0), u_sequencer_0.dfi_wrdata[12]$_SDFF_PP0_/QN to dfi0_wrdata[12]
    output_setup/shift/FF    0.81013 ns (at least 0), core_rst_n to sec_ready
    output_setup/shift/SS    0.66902 ns (at least 0), core_rst_n to sec_ready
    setup/capture/FF         0.27927 ns (at least 0), sec_index[4] to u_ingress.busy_group[12]$_SDFF_PP0_/D
    setup/capture/SS         0.094507 ns (at least 0), u_cmd_ingress.queue_entry[0][0][28]$_DFFE_PP_/QN to u_meta_queue.entry_count[0][7]$_SDFF_PP0_/D
    setup/func/FF            0.27927 ns (at least 0), sec_index[4] to u_ingress.busy_group[12]$_SDFF_PP0_/D
    setup/func/SS            0.094507 ns (at least 0), u_cmd_ingress.queue_entry[0][0][28]$_DFFE_PP_/QN to u_meta_queue.entry_count[0][7]$_SDFF_PP0_/D
    setup/shift/FF           0.57813 ns (at least 0), dfi_rst_n to u_sequencer_0.dfi_wrdata[50]$_SDFF_PP0_/D
    setup/shift/SS           0.25309 ns (at least 0), dfi_rst_n to u_sequencer_0.dfi_wrdata[82]$_SDFF_PP0_/D

Clock controllers
=================

The controller testbench passed all 12 runs of both controllers on the RTL,
on the cells cut from the final netlist without delays, and on those cells
with the tree paths to the earliest and latest register timed with the SDF
of SS and of FF. Every capture with the enable set gave exactly two PLL
pulses one period apart. The shortest phases of the timed runs were::

    core SS  output 50.54 / 49.46 %   latest u_packer_0.c5_entry[293]  51.62 / 48.38 %
    dfi  SS  output 50.62 / 49.38 %   latest u_sequencer_0.burst_data[0][71]  51.39 / 48.61 %
    core FF  output 50.15 / 49.85 %   latest buffer_data[251]  50.80 / 49.20 %
    dfi  FF  output 50.14 / 49.86 %   latest u_sequencer_0.burst_data[1][272]  51.29 / 48.71 %

The duty cycle from sign-off timing is the one open item, as above. The
LUGGER-WDP Clock Controller Results give the whole tables.

Placement and pins
==================

The following picture shows the cells of R18 by unit, with the pin groups
as bars outside the edges. ``make signoff`` draws no picture, so R19 has
none of its own. Its figures equal those of R18.

.. image:: r18_cells.png
   :width: 300
   :alt: Cells of R18 by unit, with the pin groups as bars outside the edges

Not run
=======

The TT corner has no SDF file and no duty cycle run. The timed controller
runs cover two registers below each controller, and every other register
only through the timer.
