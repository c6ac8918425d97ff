..
   ===========================================================================
   r10_shift_tree.rst         Shift clock distribution and hold cell count
   ===========================================================================

=======================================
R10 Shift clock distribution
=======================================

This run used the flow of commit ``62821a0`` on the netlist of R8, whose
RTL is that of commit ``5914b4f``, before the write-buffer change of R9.
Up to R8 the tree builder balanced ``shift_clk`` from its pin on its own.
It put the core and dfi shift gates and the cfg clock mux 54 to 198 ps
after the pin, with 143.5 ps between them on purpose, so that the registers
behind them came out close together. In this run the flow builds that
distribution itself after the trees (section 8.3 of the specification).
The builder's own six ``shift_clk`` buffers are removed and replaced by a
root buffer beside the pin and one branch per tree, padded until the mean
shift arrivals of the core, dfi and cfg registers agree at SS and FF.

Hold cells were counted with the new ``make hold-cells`` on both routed
layouts. R8 was rebuilt for this from commit ``c12253a`` and gave the same
repair counts as its record (60 and 3,365 hold buffers in the repair
stage). The count shows that the shift distribution does not drive the
hold cells. In both layouts no hold cell is needed for a path between two
trees, and only 15 or 16 are needed in shift alone, one at each ``scan_in``
chain head. The scan flops' SI hold check has no condition on SE, so the
chain paths are timed in every mode, and they and the functional core
paths make up the bulk.

========================================== ==================== ====================
Figure                                     R8 (before)          R10 (after)
========================================== ==================== ====================
Hold cells, all                            4,370 (11.12%)       4,290 (10.93%)
Hold cells needed in func                  2,043                2,118
Hold cells needed in shift                 1,474                1,542
Hold cells needed in capture               2,043                2,118
Hold cells needed in shift alone           15                   16
Hold cells needed in no mode               2,312                2,156
Hold cells on core to core paths           1,458                1,524
Hold cells on paths between trees          0                    0
Placed cells (no fill or taps)             39,291               39,253
Hold slack, FF (func, shift, capture)      +6.9 ps              +7.8 ps
Hold slack, SS (shift)                     +21.7 ps             +19.6 ps
Setup slack, SS (worst)                    +43.7 ps             +61.2 ps
Power on the workload                      76.84 mW             76.82 mW
IR drop (both rails)                       2.31% (16.2 mV)      2.31% (16.2 mV)
``core_clk`` insertion, func SS            309.8 ps             308.7 ps
``dfi_clk`` insertion, func SS             245.4 ps             242.5 ps
========================================== ==================== ====================

Hold, setup, power and IR drop come from the sign-off groups slack,
electrical, power and ir, run on each layout. The insertion and the
following arrivals come from ``make clock-trees``, with extracted
parasitics. The table gives the mean ``shift_clk`` arrival at the
registers of each tree in shift.

============ =============== =============== =============== ===============
Tree         R8, SS          R10, SS          R8, FF          R10, FF
============ =============== =============== =============== ===============
core         285.0 ps        349.6 ps        178.8 ps        217.8 ps
dfi          291.5 ps        324.0 ps        181.9 ps        201.5 ps
cfg          276.6 ps        332.1 ps        174.8 ps        200.9 ps
Spread       14.9 ps         25.6 ps         7.1 ps          16.9 ps
============ =============== =============== =============== ===============

At the clock tree stage, on placement estimates, the branches matched the
means within 5.4 ps at SS and 2.5 ps at FF::

    shift branch cfg  10 padding,  2 line buffers  ss: entry 263.9, registers 340.3 / 340.7 / 341.1 ps
    shift branch dfi   0 padding,  6 line buffers  ss: entry 168.0, registers 323.0 / 335.3 / 370.3 ps
    shift branch core  3 padding,  1 line buffers  ss: entry 118.5, registers 328.0 / 336.8 / 361.5 ps

After routing the core tree came out 13 ps later and the dfi branch 11 ps
earlier than estimated, so the routed match is worse than the builder's in
R8. The branches must be matched on routed wires, by a trim after global
routing or a correction measured on this layout. That was not tried.

Of the hold cells, about half are spare at the end of the flow. Placement
estimates and the repair on global routes add most of them. About 270 more
pad the 16 ``scan_in`` chain heads by some 280 ps each, because the flow
reads every mode's constraints before it defines the modes' scenes, and
``at_mean_arrival`` then finds no ``shift_clk`` arrival and times the scan
ports from the ideal clock edge (-324.7 ps of hold before repair in shift
at SS). Sign-off times them from the reference register and passes with a
few picoseconds of padding. Reading the constraints again once the scenes
exist should remove them. That was not done in this run.

Not run on this layout: the rest of sign-off (only slack, electrical,
power and ir ran), the scan shift and four-state simulations, and the
views.

Worst paths
-----------

The following table gives the worst setup and hold path of each mode at SS
and FF, from the ``setup.rpt`` and ``hold.rpt`` reports that the sign-off groups slack and electrical
wrote for this layout.

======= ====== ===== ========= ================================ ==================================
Mode    Corner Check Slack     Start point                      End point
======= ====== ===== ========= ================================ ==================================
func    SS     setup +61.2 ps  ``sec_index[3]`` (input)         ``u_ingress.busy_cleared``
func    SS     hold  +19.6 ps  ``u_sequencer_0.dfi_wrdata[13]`` ``u_sequencer_0.burst_data[0][8]``
func    FF     setup +261.1 ps ``u_sequencer_0.dfi_wrdata[78]`` ``dfi0_wrdata[78]`` (output)
func    FF     hold  +7.8 ps   ``u_sequencer_0.dfi_wrdata[13]`` ``u_sequencer_0.burst_data[0][8]``
shift   SS     setup +134.1 ps ``core_rst_n`` (input)           ``u_fifo_1.full_gray[2]``
shift   SS     hold  +19.6 ps  ``u_sequencer_0.dfi_wrdata[13]`` ``u_sequencer_0.burst_data[0][8]``
shift   FF     setup +564.7 ps ``core_rst_n`` (input)           ``u_fifo_1.full_gray[2]``
shift   FF     hold  +7.8 ps   ``u_sequencer_0.dfi_wrdata[13]`` ``u_sequencer_0.burst_data[0][8]``
capture SS     setup +61.2 ps  ``sec_index[3]`` (input)         ``u_ingress.busy_cleared``
capture SS     hold  +19.6 ps  ``u_sequencer_0.dfi_wrdata[13]`` ``u_sequencer_0.burst_data[0][8]``
capture FF     setup +261.1 ps ``u_sequencer_0.dfi_wrdata[78]`` ``dfi0_wrdata[78]`` (output)
capture FF     hold  +7.8 ps   ``u_sequencer_0.dfi_wrdata[13]`` ``u_sequencer_0.burst_data[0][8]``
======= ====== ===== ========= ================================ ==================================
