..
   ===========================================================================
   r12_port_registers.rst     Port registers of dfi_clk and a test pin net
   ===========================================================================

=======================================
R12 Port registers near the mean
=======================================

R11 failed sign-off's ``clocks`` check on seven SC0 output registers, 49.2
ps after the mean arrival of ``dfi_clk``, where 5% of the period allows
46.9 ps. Their clock passes two ``BUFx6f`` stages that each drive about
25 fF in some 50 ps. The clock tree stage of commit ``1b8346a`` finds the
registers on the paths of the ports that have budgets and takes every tree
buffer on the way to one beyond 70% of the window to ``BUFx12f``, in
rounds::

    port registers of dfi_clk, round 1:  ss mean 208.2 ps, farthest port register 42.1 ps
                                         ff mean 129.3 ps, farthest port register 38.3 ps, window 32.8 ps, 16 late
      3 tree buffers taken to BUFx12f_ASAP7_75t_SL
    port registers of dfi_clk, round 2:  ss mean 208.2 ps, farthest port register 27.8 ps
                                         ff mean 128.0 ps, farthest port register 35.0 ps, window 32.8 ps, 7 late

The seven registers left in the second round are already behind
``BUFx12f`` cells, so the rounds end there. The flow ran with 8 threads from
synthesis to GDS, with 0 router violations. The following table compares
the sign-off figures of R11 and R12.

=================================== ================= =================
Figure                              R11               R12
=================================== ================= =================
Port skew, worst clock (sign-off)   49.2 ps           34.2 ps
Clock skew (sign-off)               68.2 ps           53.5 ps
``dfi_clk`` tree, func SS           71.4 ps           57.2 ps
Setup slack, SS                     +57.8 ps          +68.2 ps
Hold slack, FF                      +8.7 ps           +7.1 ps
Placed cells (sign-off)             38,964            38,983
=================================== ================= =================

The whole sign-off run gave ``SIGNOFF FAIL lugger_wdp (not signed off):
27 passed; failed: electrical, record``. ``clocks`` passed. ``record``
failed on the figures of R8 that ``runs/signoff.csv`` still held.
``electrical`` failed on one net::

    fail slew/func/SS: 2 pins over; worst u_dfi_clock.u_test_mode_sync.stage_1$_DFF_P_/D 0.3557 ns (at most 0.32),
         u_cfg_reset_sync.u_bypass_inv/Y 0.344 ns (at most 0.32)

Both pins lie on the net from the cfg reset synchronizer's bypass inverter
(``INVx1``), which inverts ``test_mode``, to the dfi controller's
``test_mode`` synchronizer across the die. ``test_mode`` is held by case
analysis in every mode, so the timer of the flow sees the net at a constant
level and no repair buffers it, while sign-off judges its slew as if it
switched. In R11 the same net had stayed under the limit. R13 repairs it
on the routed database.

Worst paths
-----------

The following table gives the worst setup and hold path of each mode at SS
and FF, from the ``setup.rpt`` and ``hold.rpt`` reports that the whole sign-off run
wrote for this layout.

======= ====== ===== ========= =============================================== ====================================
Mode    Corner Check Slack     Start point                                     End point
======= ====== ===== ========= =============================================== ====================================
func    SS     setup +68.2 ps  ``sec_index[5]`` (input)                        ``u_ingress.busy_group[13]``
func    SS     hold  +22.6 ps  ``u_sequencer_0.dfi_wrdata[58]``                ``u_sequencer_0.burst_data[0][49]``
func    FF     setup +259.3 ps ``u_sequencer_0.dfi_wrdata[51]``                ``dfi0_wrdata[51]`` (output)
func    FF     hold  +7.6 ps   ``u_sequencer_0.burst_data[1][171]``            ``u_sequencer_0.burst_data[0][171]``
shift   SS     setup +172.2 ps ``dfi_rst_n`` (input)                           ``u_sequencer_0.dfi_wrdata[49]``
shift   SS     hold  +22.6 ps  ``u_sequencer_0.dfi_wrdata[58]``                ``u_sequencer_0.burst_data[0][49]``
shift   FF     setup +554.5 ps ``dfi_rst_n`` (input)                           ``u_sequencer_0.dfi_wrdata[49]``
shift   FF     hold  +7.1 ps   ``scan_in[7]`` (input)                           ``u_fifo_1.storage[0][117]``
capture SS     setup +68.2 ps  ``sec_index[5]`` (input)                        ``u_ingress.busy_group[13]``
capture SS     hold  +22.6 ps  ``u_sequencer_0.dfi_wrdata[58]``                ``u_sequencer_0.burst_data[0][49]``
capture FF     setup +259.3 ps ``u_sequencer_0.dfi_wrdata[51]``                ``dfi0_wrdata[51]`` (output)
capture FF     hold  +7.6 ps   ``u_sequencer_0.burst_data[1][171]``            ``u_sequencer_0.burst_data[0][171]``
======= ====== ===== ========= =============================================== ====================================
