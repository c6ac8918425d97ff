..
   ===========================================================================
   r09_latency_bound.rst      Write-buffer arbitration for the latency bound
   ===========================================================================

=======================================
R9 Write-latency bound
=======================================

The specification allowed a command up to 69 core cycles from C0 to its
FIFO entry when sectors for one 64x256 macro arrived back to back while a
read of that macro waited, because a full write buffer took the macro from
the read in every such cycle. The controller's budget is 8. Commit
``4f637f9`` changes the arbitration in ``wdp_ingress``: a read waits one
cycle at most, and in its next cycle a sector for that macro waits in the
input register instead (DR-23 of the design review). Commit ``6312dd7``
corrected the condition under which ingress waits and the controller rules,
after a review of the change worked sector orders through the text
(DR-24, DR-25).

The old arbitration fails the new ``test=conflicts``, which sends reads of
one macro every 3 cycles through runs of sectors for it::

    BENCH FAIL 6104.100 ns: read 2 of 8 during a run of 22 sectors took 27.301 ns, bound 14.562 ns
    BENCH FAIL 6104.100 ns: run of 22 sectors: no read of the macro waited, so the case was not reached

The new one passes it, with ingress seen to wait::

    run of 22 sectors for SC1 macro 1 with 8 reads: ingress waited 7 cycles
    run of 42 sectors for SC0 macro 0 with 15 reads: ingress waited 3 cycles
    FIGURE write_latency_conflict_ns 11.551

The layout was built with the flow of R8 (``make final``, 8 threads for
synthesis, 4 for the layout) and the sign-off timing group was run on it.
The following table compares it with R8.

=================================== ================= =================
Figure                              R8                R9
=================================== ================= =================
Synthesized standard cell area      5,103.8 um2       5,128.1 um2
Die                                 124.69 x 197.10   124.79 x 197.10
Placed cells (no fill or taps)      39,402            39,124
Setup slack, SS (func, capture)     +43.7 ps          +59.6 ps
Hold slack, FF                      +6.9 ps           +8.5 ps
Clock skew (sign-off)               51.7 ps           73.3 ps
Worst write latency, conflict run   69.051 ns         11.551 ns
Ingress, workload                   1.000             1.000, 0 waits
=================================== ================= =================

The outline stays inside the frozen one of the limits (24,080 to 25,070
um2) at 24,597 um2. The sign-off groups ``parasitics``, ``electrical``,
``slack``, ``corners``, ``clocks``, ``exceptions``, ``constrained`` and ``sdc``
passed. The larger clock skew was not traced on this layout. R11, on the
same netlist, traces it to the ``dfi_clk`` tree, whose SC0 output registers
arrive 71 ps after its earliest ones, within the limit of 80 ps. The rest of
sign-off and the project's own checks were not run on this layout.

Worst paths
-----------

The following table gives the worst setup and hold path of each mode at SS
and FF, from the ``setup.rpt`` and ``hold.rpt`` reports that the timing group of the sign-off command
wrote for this layout.

======= ====== ===== ========= =========================================================== ===================================
Mode    Corner Check Slack     Start point                                                 End point
======= ====== ===== ========= =========================================================== ===================================
func    SS     setup +59.6 ps  ``sec_index[5]`` (input)                                    ``u_ingress.busy_group[13]``
func    SS     hold  +30.1 ps  ``u_sequencer_1.dfi_wrdata[39]``                            ``u_sequencer_1.burst_data[0][45]``
func    FF     setup +257.2 ps ``u_sequencer_0.dfi_wrdata[38]``                            ``dfi0_wrdata[38]`` (output)
func    FF     hold  +8.5 ps   ``sec_data[9]`` (input)                                     ``u_ingress.skid_data[9]``
shift   SS     setup +202.2 ps ``dfi_rst_n`` (input)                                       ``u_sequencer_0.dfi_wrdata[43]``
shift   SS     hold  +30.1 ps  ``u_sequencer_1.dfi_wrdata[39]``                            ``u_sequencer_1.burst_data[0][45]``
shift   FF     setup +567.7 ps ``dfi_rst_n`` (input)                                       ``u_sequencer_0.dfi_wrdata[43]``
shift   FF     hold  +9.5 ps   ``u_ingress.gen_subchannel[0].gen_macro[0].buffer_data[3]`` ``u_packer_0.c4_sector[20]``
capture SS     setup +59.6 ps  ``sec_index[5]`` (input)                                    ``u_ingress.busy_group[13]``
capture SS     hold  +30.1 ps  ``u_sequencer_1.dfi_wrdata[39]``                            ``u_sequencer_1.burst_data[0][45]``
capture FF     setup +257.2 ps ``u_sequencer_0.dfi_wrdata[38]``                            ``dfi0_wrdata[38]`` (output)
capture FF     hold  +8.5 ps   ``sec_data[9]`` (input)                                     ``u_ingress.skid_data[9]``
======= ====== ===== ========= =========================================================== ===================================
