..
   ===========================================================================
   r05_first_route.rst        First routed layout and its checks
   ===========================================================================

=======================================
R5 First routed layout
=======================================

Commit ``6f923fe`` took the placed design of R4 through the clock trees,
timing repair in all three modes at SS and FF, global and detailed routing,
fill and the GDS. The clock controllers stand at their pins, and the trees
are built from SLVT buffers with clock wires estimated on M5.

The plan's placed trunk for ``core_clk`` was tried first. With the trunk the
tree builder must be given the nets below it, and it then left the 264 gated
branches unbalanced: 137 ps of setup skew at SS and 399 ps at the SRAM clock
pins. Without the trunk the builder rebuilds from the controller and meets
the insertion and skew limits, so the trunk was dropped.

Before timing repair the worst hold slack in ``shift`` was -256 ps at SS and
-166 ps at FF, because ``shift_clk`` reaches the core and dfi shift gates
56 ps and 163 ps after its pin and crosses between the two trees. Repair
added 3,229 hold buffers at placement and 905 on the global routes. Routing
ended with 0 overflow (the densest tiles, at SC0's macro pins, at 120%) and
0 router violations.

The sign-off command then ran its layout, logic and timing groups on this
layout (``--only`` without the function group). Three checks failed.

===================== ===============================================================================
Check                 Report line
===================== ===============================================================================
structure             ``24 unread inputs not listed ... reg_wdata[11], reg_wdata[12] ... and 19 more``
equiv                 ``2 of 1208 macro inputs differ ... u_ingress.u_sram_1_0.u_macro/clk, u_ingress.u_sram_0_1.u_macro/clk``
rtl                   the same two macro clocks, and 20 packer registers undecided through them
===================== ===============================================================================

The SRAM clock pins are taken off the net before the tree and driven after
it by one buffer each, fed from the nearest leaf of the core tree. That
search went through clock gates, so two macros were clocked from gated
branches. It now stops at every clock gate (commit ``5803573``). The unread
inputs are the reserved bits of CONTROL and TIMING, now listed with that
reason. Setup slack was +104.8 ps and hold slack +8.9 ps in this run, and
placement, grid, macros, crossings, routing, lvs and drc passed.
