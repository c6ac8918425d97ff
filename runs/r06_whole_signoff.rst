..
   ===========================================================================
   r06_whole_signoff.rst      First whole sign-off run
   ===========================================================================

=======================================
R6 First whole sign-off run
=======================================

``make signoff`` on commit ``8d660ea`` rebuilt the layout with the SRAM
clocks on ungated leaves and ran the whole sign-off and the project's own
checks. The verdict was SIGNOFF FAIL with 26 checks passed and these
failures.

============ ==================================================================================
Check        Report line
============ ==================================================================================
ir           ``drop/VDD: 5.3273 % (at most 2.5), 37.3 mV at u_meta_queue.u_sram_0_0.u_macro``
ir           ``drop/VSS: 6.0809 % (at most 2.5), 42.6 mV at u_meta_queue.u_sram_0_0.u_macro``
clocks       ``slew/func/TT: 66.692 ps (at most 60), u_sequencer_0.burst_data[1][77]$_DFFE_PP_/CLK``
record       ``runs/signoff.csv has no row for lugger_wdp``
============ ==================================================================================

The drop map showed no standard cell above about 4 mV. The four 64x28
macros had 23 to 37 mV and the 64x256 macros 10 mV. The 64x28 macros are
6 um tall, and the macro grid's M6 pitch of 16.2 um, kept sparse for the
east-west crossings over the 64x256 macros, left each of them on one distant
strap. They now have a grid of their own with M5 and M6 every 2.7 um.

The slew miss sat behind ``clockgate$_41``, which drives 16 flops of a
burst register directly. The tree builder's slew bound was 60 ps at SS and
its cluster span 20 um. They are now 40 ps and 15 um.

The project's scan shift and four-state runs failed to start. The fill
step uses LVT and SLVT filler cells, for which the run-time models had no
empty module, and the open-reset test case no longer matched the netlist
once the reset port had a buffer. Both were fixed. Setup slack was
+69.3 ps at SS and hold slack +8.9 ps at FF.
