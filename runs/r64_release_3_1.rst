..
   ===========================================================================
   r64_release_3_1.rst        Layouts and sign-off of release 3.1
   ===========================================================================

======================================================
R64 to R66 Layouts and sign-off of the mended crossing
======================================================

Release 3.1 carries the mended crossing of run R62 (commit ``e7611fe``)
into one new layout of each slot. The RTL change adds 14 dfi registers
(the retire pointers and their steps, ``apply_seen``, the read pointer
clear) and a few core registers, so both slots were built again from a
clean checkout.

R64 First sign-off
==================

R64 built commit ``80f2535`` from a clean checkout beside the locked files
in an empty build folder with 8 threads and ran ``make signoff
SIGNOFF_FLAGS=--record``. The tall slot's three configurations gave
SIGNOFF PASS::

    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lugger_wdp_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lugger_wdp_10667: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-scripts: 39 passed, 3 open, 3 failed
    == signoff of the tall slot failed: signoff-scripts

The three failures were the project's clock tree check at each grade. Both
trees spread over the 80 ps skew target at SS::

    MISS  core_clk   u_core_clock.u_clock_or           8439      249.3      312.2      332.1      82.8
          latest at u_ingress...buffer_data[86], earliest at u_meta_queue.u_sram_1_0.u_macro/clk
    MISS  dfi_clk    u_dfi_clock.u_clock_or            1648      142.7      185.2      227.8      85.0
          latest at u_sequencer_0.burst_data[0][82], earliest at u_sequencer_0.dfi_address[37]

The earliest pins are the ones that the tall slot's tree puts ahead on
purpose: the SRAM clocks, tapped two levels above their nearest leaf, and
the DFI output registers, on leaves of their own two levels up. Release
3.0 had 64.5 and 65.0 ps with the same settings. The new placement of the
mended RTL moved both ends of both trees.

The square slot's first configuration failed only the comparison of the
abstract: 113 south pins (``cfg_clk``, ``cfg_rst_n``, the register port and
scan) had moved 0.144 um west. The strip width follows the dfi register
area, which grew from 307 to 311 sites (16.578 to 16.794 um), and SC1's
west macro, which bounds the south pin segment, stands a fixed distance
west of the strip. R64 was stopped there, before the square's second
configuration and the release runs.

Fixes, tried in work trees from R64's synthesized netlist:

============================================ ============ ============ ================
Tall slot clock tree settings                core_clk     dfi_clk      Flow setup at
                                             skew, SS     skew, SS     833.3 / 750 ps
============================================ ============ ============ ================
SRAM 2 levels up, output registers 2 (R64)   82.8 ps      85.0 ps      +67.3 ps
SRAM 2 levels up, output registers 1,        81.9 ps      passed       --
builder bound 40 ps
SRAM 1 level up, output registers 1          53.2 ps      54.1 ps      +25.9 ps
============================================ ============ ============ ================

The last row was kept (``bc8c1cd``). On it, sign-off of
``lugger_wdp_10667`` (slack and clocks only) gave +30.9 ps of setup
(``sec_index[6]`` to ``u_ingress.skid_group[11]``, against +68.5 ps in
R64), +42.6 ps at the DFI outputs against the plan's +20 ps and +21.7 ps
of hold at SS, and its power check 18.297 mW of cell power against
18.5 mW (R64: 18.315 mW). The insertion at the DFI output registers at the
first tree is 175.6 / 190.5 / 211.1 ps (least, mean, most), over the
plan's 170 ps, which the routed DFI outputs no longer need. The square
slot keeps release 3.0's strip width (``b1faa52``), and its floorplan then
puts every macro where release 3.0's did; in a work tree its clock trees
gave 63.9 ps (``core_clk``) and 14.8 ps (``dfi_clk``) of skew.

R65 Release 3.1
===============

R65 built commit ``b1faa52`` from a clean checkout beside the locked files
in an empty build folder with 8 threads: ``make signoff
SIGNOFF_FLAGS=--record`` built and signed off the tall slot at its three
grades, then the square slot at its two, each with the project's checks,
and then started ``signoff run --release`` on each configuration. The
slots took 119 minutes and gave::

    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lugger_wdp_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lugger_wdp_10667: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-scripts: 42 passed, 3 open, 0 failed
    == signoff of the tall slot passed
    SIGNOFF PASS lugger_wdp_square: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lugger_wdp_square_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-scripts: 35 passed, 2 open, 0 failed
    == signoff of the square slot passed

The first release run (``lugger_wdp``), and two more started beside it for
``lugger_wdp_1200`` and ``lugger_wdp_10667``, were stopped with the shell
that ran them before any finished. The release bars and the comparison of the
figures with the rows that the first runs recorded were therefore not
judged in R65. The release runs of ``lugger_wdp_10667`` and
``lugger_wdp_square_1200`` were then run again, two side by side on the
same build (38 minutes), and passed with every figure compared with R65's
rows::

    SIGNOFF PASS lugger_wdp_10667: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Those of ``lugger_wdp``, ``lugger_wdp_1200`` and ``lugger_wdp_square`` were
not run to the end.

The project's checks of the tall slot gave 42 passed and 3 open, the duty
cycle at each of its grades, and those of the square slot 35 passed and 2
open, its two duty rows (``signoff/pending``). Both abstracts equal the
released ones. The tall slot's final DEF equals that of the work tree run
that tried its clock tree settings, byte for byte:

=========================== ==================================================================
File                        SHA-256
=========================== ==================================================================
Tall, final DEF             ``27cf5f0726514e2eb37c538cb0377862d74904649644687ab46fdf865d013fe8``
Tall, final netlist         ``e090eea2dcbdf0086b145999d674c5594fa58ce738b141c885d906603a85030f``
Tall, synthesized netlist   ``af7291cc83923da7fe7b409f2762e40fccf141bcdd0ce8ee472472dca5a17ffc``
Square, final DEF           ``bfe0d27f5ba1a15a685e67950de9f0cb47978cda0d81dff3a66477720429c17b``
Square, final netlist       ``db0bddde1cac8a1cafee754479f9a1477e436254154a9f4ee3b43373f7c198fa``
Square, synthesized netlist ``f4b5b586706ffc3ba86fe2fc5a607fe2084cdb468f5457e10885dad209761d06``
=========================== ==================================================================

The following table gives R65's figures against release 3.0's (R60 for
the tall slot, R51 for the square) at the fastest grade of each slot.

============================================ =============== =============== =============== ===============
Figure                                       Tall 10,667,    Tall 10,667,    Square 1,200,   Square 1,200,
                                             R60             R65             R51             R65
============================================ =============== =============== =============== ===============
Setup at SS, func and capture                +54.1 ps        +30.9 ps        +58.3 ps        +36.5 ps
DFI outputs at SS                            +54.1 ps        +42.6 ps        --              --
Hold at FF                                   +7.6 ps         +5.6 ps         +8.5 ps         +11.4 ps
Skew, core_clk and dfi_clk, SS               64.5, 65.0 ps   53.2, 54.1 ps   54.1, 28.1 ps   63.9, 14.8 ps
Cell power of the workload, TT               18.38 mW        18.30 mW        15.40 mW        15.13 mW
Static IR drop                               1.57%           1.57%           1.32%           1.32%
Placed cells                                 31,306          31,067          31,206          30,861
Mutants, all and control                     30/30, 20/20    30/30, 18/20    30/30, 20/20    30/30, 18/20
Coverage, lines and branches                 100, 97.9%      100, 98.4%      100, 97.9%      100, 98.4%
============================================ =============== =============== =============== ===============

The two control mutants that survive (95 and 108) are listed with their
reasons in the README; both are drawn in the new apply logic. Mutant 1 of
the first draw (bit 5 of ``cfg_config`` held at 0 when no send loads it)
survived R62's runs and is caught by ``test=copy_core_stopped`` since
``15eca49``. The timed controller runs passed 486 runs on the tall slot's
SDF at SS and FF, every phase at 47.9% or more at SS, and 405 on the
square's. ``scan_en`` reaches the dfi controller's synchronizer 434.9 ps
after its pin in the tall slot (750 ps period) and 658.3 ps in the square
(937.5 ps).

Not run or not judged: the top-level testbench runs on the netlists only
at each grade's own periods; the square slot's timed controller runs stay
at 833.3 to 1,000 ps.

R66 Release runs
================

R66 ran ``signoff run --release`` for each of the five configurations on
R65's build of ``b1faa52``, with its databases, views and reports as R65
left them, from a clean checkout of ``53a83f5`` beside the locked files.
That commit changes only documents and records after ``b1faa52`` and
holds R65's rows of ``runs/signoff.csv``. Each run times its nine mode
and corner views at once, about 1.85 GB each, so two runs side by side
filled 43 of the machine's 47 GB. With three and then four runs under way,
the kernel's out-of-memory killer stopped the runs of ``lugger_wdp_1200``
and ``lugger_wdp_square_1200`` (exit 137, after 26 and 7 minutes, with no
verdict). Both were started again with at most two runs side by side. Each
run took 29 to 38 minutes, and 19 minutes alone. All five passed::

    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_10667: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The lines of the checks that compare the build with the committed and
locked files read as follows in ``lugger_wdp`` (sign-off 1.6d), and the
same in the other four but for the goals, of which three configurations
judge five::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s

Each run's ``rebuilt`` check found the abstract of the build equal to the
released one, its ``lock`` check the five locked files unchanged, and its
``record`` check every figure within its tolerance of the row that R65
recorded (26 of 26 items in each configuration). No figure of the README's
table changes with R66. The runs of ``lugger_wdp_10667`` and
``lugger_wdp_square_1200`` repeat the two release runs that passed after
R65 on the same build.

