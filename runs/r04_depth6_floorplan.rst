..
   ===========================================================================
   r04_depth6_floorplan.rst   FIFO_DEPTH 6 and the power grid
   ===========================================================================

==========================================
R4 FIFO_DEPTH 6, floorplan and power grid
==========================================

With ``FIFO_DEPTH`` at 6 synthesis gave 31,599 cells (5,104 um2) and the
outline grew to a core of 120.37 x 192.78 um. The first two floorplan runs
failed.

The first put SC0's upper 64x256 macro 36 nm above the core::

    u_ingress.u_sram_0_0.u_macro  R0  71.238 148.176 104.488 194.976
    macro u_ingress.u_sram_0_0.u_macro lies outside the core

``place_macro`` rounds the origin up to its grid. The floorplan now steps a
macro planned flush with the north edge down one grid step at a time until
it fits.

The second passed the floorplan but the power grid stage stopped::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with
    1852 cell and 4 block pins. The largest: (69.282, 2.151) - (122.526, 194.949) um
    [ERROR PSM-0069] Check connectivity failed on VDD.

The taller core no longer forced the two macro pairs to share rows, so the
gap between the columns had shrunk to 4 um, all of it halo. The columns then
split the rows into a north-west region and a south-east region with the
dfi strip, and no strap or rail joined them. The gap is now always a full
row piece (16 um plus the halos), which put SC1's pair against the west
core edge and rejoined the grid.

The third run placed the design. The following table gives its figures at
SS with ideal clocks, from ``build/reports/place_func.rpt`` and
``place_capture.rpt``.

=================================== ============ ============
Figure                              func         capture
=================================== ============ ============
core_clk WNS                        +96.3 ps     +96.3 ps
dfi_clk WNS                         +167.9 ps    +167.5 ps
TNS                                 0            0
Placed standard cells               33,582       33,582
Flops                               9,527        9,527
Taps and end caps                   3,349        3,349
SLVT share                          1.6%         1.6%
Utilization                         54.4%        54.4%
=================================== ============ ============

Depth 6 is the value nearest the plan's estimate of about 50,000 placed
cells, and the design stays about a third below it. Hold, the clock tree,
routing and the DFI output budget from the pin were not judged in this run.
