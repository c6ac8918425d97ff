..
   ===========================================================================
   r46_square_slot.rst        Square slot, first layout to sign-off
   ===========================================================================

=====================================
R46 to R50 Square slot to sign-off
=====================================

R46 to R50 laid the shipped design out in the square slot of release 2.1
(1.0 times as tall as wide, the tall slot's frozen core area) with the flow
of their commits, 8 threads and the constraints of the 1,200 MHz grade,
each in the work tree with ``SLOT=square``. R46 ran the flow of commit
``1cfcaeb``, the first arrangement of the specification's section 7.7, and
the whole sign-off of the 1,200 MHz grade with a configuration not yet
committed. R47 ran the flow with the counter islands clear of the clock
pins alone, R48 the flow of ``c88866c`` with those islands at the middle
of their groups and the whole sign-off of the 1,000 MHz grade, and R49 the
flow of ``b27b702``
with a slew margin in the routed repair and the whole sign-off of both
grades, recorded in ``runs/signoff.csv``. R50 ran the flow of ``e70f915``
with a larger margin, the electrical check of sign-off and the project's
checks. Both slots start from one synthesized netlist, byte for byte the
same. The tall slot, rebuilt in the work tree with the flows of R46, R48
and R49, gave release 2.0's final DEF and netlist byte for byte each time
(SHA-256 ``3555397a...491b`` and ``77d7c8f9...070b2f``).

R46, the first arrangement
==========================

Each 64x256 pair stands in one row against the dfi strip, SC0's along the
north edge and SC1's along the south edge, the west macro mirrored so that
both face a channel of 24 um. The 64x28 pairs stand at the west end of the
band between the rows. ``make SLOT=square region-density`` on the first
placement gave:

============== ========== ========== ========== ======= ======= =====
Region         Rows (um2) Fixed      Cells      Cells   Density Plan
============== ========== ========== ========== ======= ======= =====
Band           4,641.8    36.8       2,556.5    11,728  55.5%   49%
Channel north  933.3      14.1       414.6      2,272   45.1%   38%
Channel south  933.3      14.1       542.4      2,984   59.0%   38%
dfi strip      2,524.5    60.4       676.8      2,575   27.5%   41%
West region    6,290.7    73.4       1,263.9    7,826   20.3%   24%
============== ========== ========== ========== ======= ======= =====

The band and the channels hold more than the plan, the south channel most,
and the west region and the strip less. No region came above the placer's
target density of 62% (``runs/r46_placed.png``). Global routing ended with
no overflow (536,812 of 4,026,612 tracks, 13.3%); its tightest area, at
108% of what detailed routing can fill, lies at the corner of SC0's 64x28
pair at (45.6, 101.5) um, and 0.2% of the die is above 100%. The map
(``runs/r46_congestion.png``) is warmest along the axis of the channels
through the band, where the sector data and the read data cross, and along
the west edge of the strip.

The core clock controller stands on its port's wire at (39.47, 2.16) um,
before SC1's pair. Its first trunk buffer feeds a branch buffer that takes
the 1,206 register and gate clocks of the west region, and three BUFx16f
run north and east to the centroid of the other loads at (75.91,
75.76) um, with 250 loads on the tap. The tree builder built a tree on the
first trunk net too, with one BUFx4 before the branch buffer that
balances the branch against the rest of the trunk; the flow's check of the
trunk was changed to accept the builder's buffers there and print them.
The first clock tree gave, on the flow's timer at SS with derates:

========================== ===================== =====================
Figure                     R46 (square)          R43 (tall)
========================== ===================== =====================
Latest core register, rise 320.1 ps              314.1 ps
Latest core register, fall 340.6 ps              332.9 ps
Routed, flow's extraction  300.0 / 316.8 ps      318.4 / 332.2 ps
========================== ===================== =====================

The condition of the plan, at most 340 ps at SS at the first clock tree,
is judged on the rising edge, as the project's insertion check measures
it, and holds. Two SRAM clock buffers of SC0's pair found their nearest
ungated leaf 79 and 80 um away, one of them on the branch of the west
region, since the channel's registers are all behind clock gates.

The routed layout had +48.8 ps of setup slack at SS on the flow's
extraction, +9.0 ps of hold at FF and no router violation. The whole
sign-off of the 1,200 MHz grade passed every check but two that needed
files not yet committed (the square's abstract and its row of the record):
setup at SS +57.1 ps, hold at FF +6.9 ps, static IR drop 9.95 mV (1.42%),
standard-cell power 15.39 mW, 30,837 placed cells. The worst setup path
at SS ran from the command queue in the west region to SC0's 64x28 macro
at the west end of the band, and the worst hold path at FF was the input
register of ``meta_data[21]``. The rows arrangement was kept, and the
alternative of the plan was not placed, since no condition for it held.

R47 and R48, the counter islands
================================

The spare report on R46, with the tall slot's rules, found no island for
the ``lost_count`` group and two counter registers too far from theirs:
the status counters stand by the register port in the south of the west
region, beside the trunk's path, and the site of the ``lost_count`` group
at (41.2, 23.1) um lay in the trunk's keep-out::

    MISS  u_cmd_ingress.poison_count\[1\]$_SDFF_PP0_ lies 14.4 um from its counter island count01, over 12.0 um
    MISS  u_cmd_ingress.refused_count\[0\]$_SDFF_PP0_ lies 12.5 um from its counter island count02, over 12.0 um
    MISS  the counter group u_cmd_ingress.lost_count* has no island count03

R47 placed the counter islands, which are placed after global placement,
clear of the clock pins alone, since the trunk is built later and its
buffers are legalized around them. All four islands were placed, but the
two registers stayed 14.4 and 12.5 um away: each group spreads over about
9 x 14 um there, and the centroid is not the point nearest to all. R48
placed each counter island of the square at the middle of its group's
bounding box, and the report gave::

    ok    788 spare cells in place and fixed, every region keeps each kind of its plan
    ok    49 islands, every one of 10506 registers within 26.0 um of one (farthest ... at 25.2 um)
    ok    u_cmd_ingress.poison_count* within 12.0 um of count01 (farthest ... at 10.9 um)
    ok    u_cmd_ingress.refused_count* within 12.0 um of count02 (farthest ... at 10.6 um)

The tall slot's counter islands stay where they were: its sites never met
the keep-out, and its rule stays the centroid.

The whole sign-off of the 1,000 MHz grade on R48 failed one check::

    FAIL  electrical   16 of 19 items passed, 137 s
            fail slew/func/SS: 10 pins over; worst _26817_/A3 0.331 ns (at most 0.32), ...

The pins are the loads of two sector data nets, bit 95 of SC0 and bit 150
of SC1, which run from the input registers in the west region to the write
buffers of both macros of a pair in the channel. The flow's extraction read
their slew under the limit, and sign-off's 3.4% over it. Setup at SS was
+161.7 ps and hold at FF +8.4 ps. The 1,200 MHz run was stopped, since the
layout was to change.

R49, slew margin in the routed repair
=====================================

The routed electrical repair now keeps a share of each slew limit in hand
(``eco_slew_margin``), 5% in the square and none in the tall slot, whose
layout therefore stays as it was. In R49 it found 7 pins over 304 ps on the
flow's extraction, resized their 7 drivers and routed 14 nets again.

The whole sign-off of both grades on R49 (recorded) failed the same check
on one net::

    FAIL  electrical   16 of 19 items passed, 146 s
            fail slew/func/SS: 4 pins over; worst _28545_/B2 0.3217 ns (at most 0.32), ...

It is SC1's bit 150, driven by an INVx1 in the west region over about
105 um to both write buffers in the south channel; the flow's extraction
read 0.3046 ns on it after the repair, 5.6% less than sign-off and just
over the 0.304 ns that 5% leaves. Every other check passed at both grades.

=========================== ============ ============ ============
Figure                      R46 1,200    R49 1,000    R49 1,200
=========================== ============ ============ ============
Setup at SS, func           +57.1 ps     +161.7 ps    +59.2 ps
Setup at SS, shift          +118.2 ps    +171.7 ps    +110.0 ps
Hold at FF                  +6.9 ps      +8.4 ps      +8.4 ps
Slew over 0.32 ns           none         4 pins       4 pins
Static IR drop              1.42%        1.31%        1.32%
Standard-cell power, TT     15.39 mW     14.49 mW     15.40 mW
Core skew, port registers   48.9, 24.1   32.4, 11.5   32.4, 11.5
Placed cells                30,837       31,206       31,206
=========================== ============ ============ ============

R50, a larger margin
====================

With 10% in hand the routed repair resized 24 drivers and routed 48 nets
again. The electrical check of sign-off then passed at SS, FF and TT in all
three modes, with the largest slew 0.296 ns at ``rebuffer2059/A``. Before
routing the flow's estimate gave +35.1 ps of setup slack at SS, and global
routing ended with no overflow (13.4% of the tracks used). On the routed
layout the flow's setup slack at SS stayed at +46.9 ps and its hold at FF
at +10.3 ps.
The abstract is unchanged. This is the layout of release 2.1 in the square
slot; ``runs/r51_release_2_1.rst`` gives its sign-off from a clean
checkout.
