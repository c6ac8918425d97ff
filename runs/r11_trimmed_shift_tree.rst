..
   ===========================================================================
   r11_trimmed_shift_tree.rst Shift branches trimmed on global routes
   ===========================================================================

=======================================
R11 Trimmed shift tree, new netlist
=======================================

R11 is the first layout of the new write-buffer arbitration (R9) with the
designed ``shift_clk`` distribution (R10). Commit ``c7c8169`` adds two fixes
that R10 called for. The clock tree stage routes globally once after the
branches are matched on placement estimates and sets the padding again from
those wires. The constraints are read again once the scenes exist, so that
the port budgets count from the propagated clocks during repair, as they do
at sign-off. The flow ran with 8 threads from synthesis to GDS.

At the clock tree stage the trim moved the padding of the cfg and core
branches by one buffer each::

    global routes  ss pad 15.5 ps  cfg 354.2 (11)  dfi 339.1 (0)  core 358.2 (3)
    trimmed        ss pad 15.5 ps  cfg 339.3 (10)  dfi 340.5 (0)  core 343.1 (2)

The following table gives the mean ``shift_clk`` arrival at the registers
of each tree in shift, with extracted parasitics (``make clock-trees``).

============ =============== =============== =============== ===============
Tree         R10, SS         R11, SS         R10, FF         R11, FF
============ =============== =============== =============== ===============
core         349.6 ps        333.0 ps        217.8 ps        207.4 ps
dfi          324.0 ps        329.5 ps        201.5 ps        205.3 ps
cfg          332.1 ps        326.2 ps        200.9 ps        197.4 ps
Spread       25.6 ps         6.7 ps          16.9 ps         10.0 ps
============ =============== =============== =============== ===============

``make hold-cells`` counted the hold cells of the routed layout. Reading
the constraints again removed the scan input padding that R10 found, and
about a fifth of all hold cells with it.

========================================== ==================== ====================
Figure                                     R8                   R11
========================================== ==================== ====================
Hold cells, all                            4,370 (11.12%)       3,556 (9.15%)
Hold cells needed in func                  2,043                1,519
Hold cells needed in shift                 1,474                1,127
Hold cells needed in shift alone           15                   20
Hold cells needed in no mode               2,312                2,017
Hold cells on paths between trees          0                    1
Placed cells (sign-off)                    39,402               38,964
========================================== ==================== ====================

The whole sign-off run gave ``SIGNOFF FAIL lugger_wdp (not signed off):
27 passed; failed: clocks, record``. ``record`` failed because
``runs/signoff.csv`` still held the figures of R8. ``clocks`` failed on the
port registers of ``dfi_clk``::

    fail port_skew/func/SS/dfi_clk: 0.049157 ns (at most 0.046875),
         u_sequencer_0.dfi_wrdata[75]$_SDFF_PP0_/CLK at 0.24, mean 0.1909; 7 of 336 port registers over

The seven registers are the SC0 output registers at the north end of the
dfi strip, all on one leaf. Their clock passes two ``BUFx6f`` stages that
each drive about 25 fF in some 50 ps, and 12 ps of leaf wire, so they
arrive 49 ps after the mean of the tree. The same tree was 43 ps wide in
R10 and 71 ps wide here, because the new netlist placed the strip
differently. The clock tree stage now takes every buffer on the way to a
port register beyond 70% of the window to ``BUFx12f``, in rounds (run R12).

The project's own checks passed on this layout: scan shift through all 16
chains, the four-state reset run, the clock tree measurements and the
clock controller bench on the netlist, each with its bad input failing.
The views were written and each mode's resolved constraints read back at
SS and FF. Setup slack was +57.8 ps at SS and hold slack +8.7 ps at FF.

Worst paths
-----------

The following table gives the worst setup and hold path of each mode at SS
and FF, from the ``setup.rpt`` and ``hold.rpt`` reports that the whole sign-off run
wrote for this layout.

======= ====== ===== ========= ======================================= =======================================
Mode    Corner Check Slack     Start point                             End point
======= ====== ===== ========= ======================================= =======================================
func    SS     setup +57.8 ps  ``u_sequencer_0.dfi_wrdata[62]``        ``dfi0_wrdata[62]`` (output)
func    SS     hold  +30.9 ps  ``u_sequencer_0.dfi_wrdata[48]``        ``u_sequencer_0.dfi_wrdata[89]``
func    FF     setup +234.4 ps ``u_sequencer_0.dfi_wrdata[62]``        ``dfi0_wrdata[62]`` (output)
func    FF     hold  +8.7 ps   ``u_cmd_ingress.queue_entry[0][3][17]`` ``u_cmd_ingress.queue_entry[0][3][16]``
shift   SS     setup +179.1 ps ``dfi_rst_n`` (input)                   ``u_sequencer_0.dfi_wrdata[73]``
shift   SS     hold  +30.9 ps  ``u_sequencer_0.dfi_wrdata[48]``        ``u_sequencer_0.dfi_wrdata[89]``
shift   FF     setup +564.2 ps ``dfi_rst_n`` (input)                   ``u_sequencer_0.dfi_wrdata[73]``
shift   FF     hold  +8.7 ps   ``u_cmd_ingress.queue_entry[0][3][17]`` ``u_cmd_ingress.queue_entry[0][3][16]``
capture SS     setup +57.8 ps  ``u_sequencer_0.dfi_wrdata[62]``        ``dfi0_wrdata[62]`` (output)
capture SS     hold  +30.9 ps  ``u_sequencer_0.dfi_wrdata[48]``        ``u_sequencer_0.dfi_wrdata[89]``
capture FF     setup +234.4 ps ``u_sequencer_0.dfi_wrdata[62]``        ``dfi0_wrdata[62]`` (output)
capture FF     hold  +8.7 ps   ``u_cmd_ingress.queue_entry[0][3][17]`` ``u_cmd_ingress.queue_entry[0][3][16]``
======= ====== ===== ========= ======================================= =======================================
