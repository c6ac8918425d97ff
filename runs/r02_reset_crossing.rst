..
   ===========================================================================
   r02_reset_crossing.rst     Reset bypass seen as a crossing fault
   ===========================================================================

=============================================
R2 Reset bypass and cfg clock mux in timing
=============================================

The crossings check of the sign-off command ran on the placed netlist of R1
(``--only crossings`` with the project's configuration pointed at that
netlist). It failed in ``func``::

    reset/core_rst_n: cfg_rst_n to u_register_port.cfg_config[0]: stage 1 of 2
    ... must feed one flip-flop of its own clock and nothing else ... and 4789 more

Synthesis had built the test-mode bypass of each reset synchronizer
(``test_mode ? rst_in_n : stage_2``) and the cfg clock select as one OA222
gate each. That gate keeps a consensus term fed by both data inputs, so a
constant ``test_mode`` no longer blocks the unselected input in the timing
graph. The raw reset then reached the core logic in ``func``, and
``shift_clk`` reached the cfg registers in ``func`` while ``cfg_clk`` reached
them in the test modes.

Both selects are now an inverter and an AO22 of the kit, instantiated in
``wdp_reset_sync`` and ``wdp_clock_mux`` (commit ``caad84f``), with
behavioural models for the project's own simulations. On a trial netlist
with that change every crossing item passed. The crossings check has not
run on a routed layout yet.
