..
   ===========================================================================
   r01_trial_depth4.rst       Trial netlist at FIFO_DEPTH 4
   ===========================================================================

===========================================
R1 Trial synthesis and placement, depth 4
===========================================

The first full synthesis and placement ran with ``FIFO_DEPTH`` at 4, its
smallest value, to count cells and find the paths that bind. It ran on the
working tree while the RTL was still being edited, so its netlist matches
no single commit exactly. The nearest is ``caad84f``.

Synthesis gave 27,222 standard cells (4,338 um2), of which 8,295 are flops,
and detailed placement 28,700 placed cells plus 3,210 taps and end caps and
the eight macros, at 54.5% utilization. The plan's estimate was about 50,000
placed cells, so ``FIFO_DEPTH`` was to be raised to the top of its range.

Timing at SS with ideal clocks met with margin, as the following table shows.

============ ============ ================ ===============================================
Clock        WNS (ps)     TNS (ps)         Worst path
============ ============ ================ ===============================================
core_clk     +78.9        0                ``sec_index[5]`` through the slot lookup
core_clk     +79.2        0                ECC tree, ``u_packer_0.c4_sector`` to ``c5_entry``
dfi_clk      +223.4       0                FIFO read select through the read mux to a burst register
============ ============ ================ ===============================================

The slot lookup had missed by 312 ps in a synthesis estimate before it was
split over two cycles ahead of the queue head (commit ``e467f33``), which
took the ``sec_index`` path from -172 ps to +52 ps in that estimate. The ECC
tree is built from full-adder cells by synthesis.

Equivalence of the synthesized and stitched netlists with the RTL passed.
The early sign-off of the placed layout gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing. Hold, insertion delay and
the DFI output budget, which needs the clock tree, were not judged.
