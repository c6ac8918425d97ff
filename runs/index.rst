..
   ===========================================================================
   index.rst                  Table of implementation runs
   ===========================================================================

=====================
LUGGER-WDP Runs
=====================

Each run that decided something has a record beside this table. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derate and 30 ps setup
uncertainty. Until the clock tree exists (R1 to R4), clocks are ideal and
hold is not judged, and until routing exists there is no overflow or DRC
figure. A dash marks a figure that the run did not produce. From R5 on the
setup figure is the worst over all clocks at SS with extracted parasitics,
hold is the worst at FF over all three modes, and DRC counts the router's
violations and the deck's markers beyond those of stock blocks. The area
column gives the synthesized standard cell area and the core outline up to
R4, and the placed cell area from R5 on, in a core of 120.4 x 192.8 um up
to R8 and of 120.5 x 192.8 um from R9 on.

=== ============ =================== ================== ======== ===== ======== ==== ============================== ============================
Run Commit       Stage reached       WNS core/dfi (ps)  TNS (ps) Hold  Overflow DRC  Area                           Record
=== ============ =================== ================== ======== ===== ======== ==== ============================== ============================
R1  ``caad84f``  Detailed placement  +78.9 / +223.4     0        --    --       --   4,338 um2, 116.2 x 185.8 um    ``r01_trial_depth4.rst``
R2  ``e467f33``  Crossings check     --                 --       --    --       --   --                             ``r02_reset_crossing.rst``
R3  ``89895ea``  Testbench           --                 --       --    --       --   --                             ``r03_dfi_reset_outputs.rst``
R4  ``5914b4f``  Detailed placement  +96.3 / +167.9     0        --    --       --   5,104 um2, 120.4 x 192.8 um    ``r04_depth6_floorplan.rst``
R5  ``6f923fe``  Routed, checks      +104.8 (SS)        0        +8.9  0        0    6,511 um2 placed               ``r05_first_route.rst``
R6  ``8d660ea``  Whole sign-off      +69.3 (SS)         0        +8.9  0        0    6,520 um2 placed               ``r06_whole_signoff.rst``
R7  ``4996d22``  Sign-off PASS       +76.0 (SS)         0        +5.4  0        0    6,546 um2 placed               ``r07_signoff_pass.rst``
R8  ``8190548``  Sign-off PASS       +43.7 (SS)         0        +6.9  0        0    6,569 um2 placed               ``r08_core_trunk.rst``
R9  ``4f637f9``  Routed, timing      +59.6 (SS)         0        +8.5  0        --   --                             ``r09_latency_bound.rst``
R10 ``62821a0``  Routed, checks      +61.2 (SS)         0        +7.8  0        --   --                             ``r10_shift_tree.rst``
R11 ``c7c8169``  Whole sign-off      +57.8 (SS)         0        +8.7  0        0    6,513 um2 placed               ``r11_trimmed_shift_tree.rst``
R12 ``1b8346a``  Whole sign-off      +68.2 (SS)         0        +7.1  0        0    6,514 um2 placed               ``r12_port_registers.rst``
R13 ``1b8346a``  Sign-off PASS       +68.2 (SS)         0        +7.6  0        0    6,514 um2 placed               ``r13_eco_signoff.rst``
R14 ``5dc559a``  Release 1.0         +68.2 (SS)         0        +7.6  0        0    6,514 um2 placed               ``r14_release.rst``
R15 ``577bff1``  Timing, clocks      +69.5 (SS)         0        +7.1  0        --   --                             ``r15_pin_plan.rst``
R16 ``577bff1``  Sign-off PASS       +86.7 (SS)         0        +0.6  0        0    6,599 um2 placed               ``r15_pin_plan.rst``
R17 ``577bff1``  Routed, checks      +77.7 (SS, flow)   0        +7.7  0        0    --                             ``r15_pin_plan.rst``
R18 ``577bff1``  Sign-off PASS       +94.5 (SS)         0        +3.6  0        0    6,582 um2 placed               ``r15_pin_plan.rst``
R19 ``2f8309f``  Release 1.1         +94.5 (SS)         0        +3.6  0        0    6,582 um2 placed               ``r19_release_1_1.rst``
R21 ``6fd8699``  Routed              --                 --       --    0        0    --                             ``r20_power_recovery.rst``
R22 ``6fd8699``  Partial sign-off    +54.9 (SS)         0        +5.7  0        0    --                             ``r20_power_recovery.rst``
R23 ``6fd8699``  Routed              +41.2 (SS, flow)   0        +11.4 0        0    --                             ``r20_power_recovery.rst``
R24 ``6fd8699``  Whole sign-off      +76.0 (SS)         0        +10.2 0        0    5,563 um2 placed               ``r20_power_recovery.rst``
R25 ``6fd8699``  Routed, checks      +42.5 (SS, flow)   0        +11.0 0        0    --                             ``r20_power_recovery.rst``
R26 ``6fd8699``  Routed              +115.1 (SS, flow)  0        +10.0 0        0    --                             ``r20_power_recovery.rst``
R27 ``6fd8699``  Whole sign-off      +110.4 (SS)        0        +7.9  0        0    5,590 um2 placed               ``r20_power_recovery.rst``
R28 ``147bfac``  Sign-off, recorded  +110.4 (SS)        0        +4.0  0        0    5,519 um2 placed               ``r20_power_recovery.rst``
R29 ``8a2bd75``  Release 1.2         +110.4 (SS)        0        +4.0  0        0    5,519 um2 placed               ``r29_release_1_2.rst``
R30 ``82332f4``  Whole sign-off      +94.5 (SS)         0        +0.7  0        0    5,642 um2 placed, spares in    ``r30_spare_cells.rst``
R31 ``5da6ba2``  Timing sign-off     +58.1 (SS)         0        +4.2  0        --   --                             ``r31_duty_split.rst``
R32 ``bc1eea8``  Sign-off, recorded  +92.4 (SS)         0        +4.4  0        0    5,662 um2 placed, spares in    ``r30_spare_cells.rst``
R33 ``b18845c``  ECO sign-off        +91.2 (SS)         0        +3.5  0        0    5,662 um2 placed, spares in    ``r30_spare_cells.rst``
R34 ``690bffb``  Release 1.3         +92.4 (SS)         0        +4.4  0        0    5,662 um2 placed, spares in    ``r34_release_1_3.rst``
R35 ``773e79b``  ECO trials          +10 (SS, flow)     0        --    0        --   5,662 um2 placed, spares in    ``r35_counter_eco.rst``
R36 ``3189c5d``  Whole sign-off      +24.5 (SS)         0        +3.7  0        0    5,662 um2 placed, spares in    ``r36_release_1_4.rst``
R37 ``3189c5d``  Release 1.4         +24.5 (SS)         0        +3.7  0        0    5,662 um2 placed, spares in    ``r36_release_1_4.rst``
R38 ``b1ce0cd``  Function sign-off   --                 --       --    --       --   --                             ``r36_release_1_4.rst``
R40 ``901bec3``  Whole sign-off      +32.0 (SS, 833 ps) 0        +8.1  0        0    5,651 um2 placed, spares in    ``r40_grade_1200_baseline.rst``
R41 ``30fc0e2``  Whole sign-off      +84.0 (SS, 833 ps) 0        +5.1  0        0    5,878 um2 placed, spares in    ``r41_grade_1200_closure.rst``
R42 ``20c1ace``  Whole sign-off      +64.2 (SS, 833 ps) 0        +2.8  0        0    5,891 um2 placed, spares in    ``r41_grade_1200_closure.rst``
R43 ``6a8dac9``  Sign-off, recorded  +56.1 (SS, 833 ps) 0        +10.2 0        0    5,876 um2 placed, spares in    ``r41_grade_1200_closure.rst``
R44 ``9dab32f``  Release 2.0         +56.1 (SS, 833 ps) 0        +10.2 0        0    5,876 um2 placed, spares in    ``r44_release_2_0.rst``
R45 ``9dab32f``  Release sign-off    +56.1 (SS, 833 ps) 0        +10.2 0        0    5,876 um2 placed, spares in    ``r44_release_2_0.rst``
R46 ``1cfcaeb``  Whole sign-off      +57.1 (SS, 833 ps) 0        +6.9  0        0    5,888 um2 placed, square       ``r46_square_slot.rst``
R47 ``c88866c``  Routed, spare check +52.5 (SS, flow)   0        --    0        0    --                             ``r46_square_slot.rst``
R48 ``c88866c``  Whole sign-off      +161.7 (SS, 1 ns)  0        +8.4  0        0    5,923 um2 placed, square       ``r46_square_slot.rst``
R49 ``b27b702``  Sign-off, recorded  +59.2 (SS, 833 ps) 0        +8.4  0        0    5,923 um2 placed, square       ``r46_square_slot.rst``
R50 ``e70f915``  Electrical, checks  +46.9 (SS, flow)   0        --    0        0    --                             ``r46_square_slot.rst``
R51 ``3198476``  Release 2.1         +58.3 (SS, 833 ps) 0        +8.5  0        0    5,923 um2 placed, square       ``r51_release_2_1.rst``
R52 ``a98731e``  Controller checks   --                 --       --    --       --   --                             ``r52_controller_power_up.rst``
R53 ``81d0aec``  Release 2.2         +58.3 (SS, 833 ps) 0        +8.5  0        0    5,923 um2 placed, square       ``r53_release_2_2.rst``
R54 ``d2dec7d``  Testbench periods   --                 --       --    --       --   --                             ``r54_bench_periods.rst``
R55 ``d2dec7d``  Release 2.3         +58.3 (SS, 833 ps) 0        +8.5  0        0    5,923 um2 placed, square       ``r55_release_2_3.rst``
R56 ``c3c9a84``  First clock tree    -81.9 (SS, 750 ps)  --       --    --       --   --                             ``r56_grade_10667.rst``
R57 ``66d48b5``  Whole sign-off      +55.9 (SS, 750 ps) 0        +9.8  0        0    5,980 um2 placed               ``r56_grade_10667.rst``
R58 ``66d48b5``  Timing sign-off     +84.2 (SS, 750 ps) 0        +10.6 0        --   --                             ``r56_grade_10667.rst``
R59 ``66d48b5``  Whole sign-off      +54.1 (SS, 750 ps) 0        +7.6  0        0    5,961 um2 placed               ``r56_grade_10667.rst``
R60 ``72b4c83``  Release 3.0         +54.1 (SS, 750 ps) 0        +7.6  0        0    5,961 um2 placed, tall         ``r60_release_3_0.rst``
R61 ``371cbdb``  Release 3.0         +54.1 (SS, 750 ps) 0        +7.6  0        0    5,961 um2 placed, tall         ``r60_release_3_0.rst``
R62 ``ef1d7ac``  Crossing bench      --                 --       --    --       --   --                             ``r62_reset_crossing.rst``
R63 work tree    Flow, mended RTL    +56.8 (SS, 750 ps) --       +10.0 --       --   --                             ``r62_reset_crossing.rst``
R64 ``80f2535``  Whole sign-off      +68.5 (SS, 833 ps) 0        +8.2  0        0    5,953 um2 placed, tall         ``r64_release_3_1.rst``
R65 ``b1faa52``  Release 3.1         +30.9 (SS, 833 ps) 0        +5.6  0        0    5,950 um2 placed, tall         ``r64_release_3_1.rst``
R66 ``b1faa52``  Release runs        +30.9 (SS, 833 ps) 0        +5.6  0        0    5,950 um2 placed, tall         ``r64_release_3_1.rst``
=== ============ =================== ================== ======== ===== ======== ==== ============================== ============================

R1 and R2 ran on a working tree near the commit named, as their records
say. R10 ran the flow of its commit on the netlist of R8, and R12 ran the
flow of its commit without the repair stage on the routed wires, which R13
added. R14 rebuilt R13 from a clean checkout of the release commit. R15 to
R17 ran on working trees on the way to commit ``577bff1``, as their record
says. R15 had the pin plan alone, R16 added the dfi clock gates to the
strip, and R17 the DFI output cells and, for that run only, a clock tree of
inverters. R18 ran the flow of ``577bff1``, whose layout ``ae50f7c`` leaves
as it is. R19 rebuilt R18 from a clean checkout of the release commit.
R20 is the power breakdown of R18 and makes no layout. R21 to R27 ran on
working trees from commit ``6fd8699`` (the RTL of release 1.2) on the way
to commit ``147bfac``, as their record says, and R28 ran the flow of that
commit. Figures marked "flow" are the flow's own view after the ECO stage,
not sign-off's. R29 rebuilt R28 from a clean checkout of the release
commit. R30 added the spare cells to that flow. R31 ran the third attempt
on the duty cycle, whose commit ``addaae6`` takes back, with its timing
checks only. R32 ran the flow of ``bc1eea8``, whose layout the later
commits of release 1.3 leave as they are, and R33 the metal-only ECO
rehearsal on R32's database. R34 rebuilt R32 and R33 from a clean checkout
of the release commit. R35 is the search for the counter change of release
1.4, trials of change lists on R32's database on working trees on the way
to ``773e79b``, timed on the flow's extraction; the figure is that of the
trial kept. R36 built the base layers and the change in the work tree on
the way to ``3189c5d`` and ran the whole sign-off on the changed layout,
and R37 rebuilt it from a clean checkout of that release commit. R38 ran
the function checks of sign-off again on the testbench of ``b1ce0cd``.
R40 timed the shipped RTL at the 1,200 MHz grade with the flow of
``901bec3`` and ran the whole sign-off of that grade on it; its setup
figure is at 833.3 ps.
R41 to R43 ran the flows of their commits in the work tree on the way to
release 2.0, at 833.3 ps. R41 ran the whole sign-off of the 1,000 MHz grade
and the slack check of the 1,200 MHz grade, R42 the whole sign-off of the
1,200 MHz grade, whose 1,000 MHz run the machine's memory stopped, and R43
both in full; the setup figure is that of the 1,200 MHz grade.
R44 rebuilt R43 from a clean checkout of the release commit of 2.0 and
ran ``make signoff``, and R45 ran ``--release`` for both grades on that
layout in the work tree.
R46 to R49 built the square slot of release 2.1 with ``SLOT=square`` in
the work tree, each with 8 threads at 833.3 ps; their core is 152.4 x
152.3 um. R46 ran the flow of its commit and the whole sign-off of the
1,200 MHz grade with a configuration not yet committed, which failed only
the comparison with the abstract and the record, then not yet written. R47
ran the flow on a working tree on the way to ``c88866c`` and the spare
check, and R48 the flow of that commit and the whole sign-off of the
1,000 MHz grade, which failed the slew check; its setup figure is at
1 ns. R49 ran the whole sign-off of both grades with ``--record``; its
setup figure is that of the 1,200 MHz grade, and it failed the slew check
on one net.
R50 ran the flow of its commit, the electrical check of sign-off and the
project's checks of the square. R51 rebuilt both slots from a clean
checkout of the release commit of 2.1 beside the locked files and ran
``make signoff``: the four configurations, the project's checks and the
release bars. Its row gives the square slot at 1,200 MHz; its tall slot
equals R43 byte for byte.
R52 ran the clock controller testbench, its netlist and timed checks and
the power-up proof of ``a98731e`` on the build of R51 in the work tree, and
traced the failing runs of R51 with the testbench of ``5e5e1b1``. It made
no layout.
R53 rebuilt both slots from a clean checkout of the release commit of 2.2
beside the locked files and ran ``make signoff``; both layouts equal R51's
byte for byte, and its row gives the square slot at 1,200 MHz.
R54 ran the testbenches, the Gray pointer check and the clock controller
testbench of ``d2dec7d`` at each pair of clock periods on the RTL and on
the final netlists of release 2.2. It made no layout.
R55 rebuilt both slots from a clean checkout of the release commit of 2.3
beside the locked files and ran ``make signoff``; both layouts equal R53's
byte for byte, and its row gives the square slot at 1,200 MHz.
R56 ran the flow of release 2.3 at ``core_clk`` 833.3 ps and ``dfi_clk``
750 ps through the first clock tree, with the placement estimate; its
figure is the worst DFI output before repair. R57 to R59 ran the tall
slot's flow on working trees on the way to ``66d48b5``, each one step of
its dfi side, and the whole sign-off of the 10,667 MT/s grade without
views, so the comparisons with the abstract and the record were not
judged; R58 ran only the slack and clocks checks, on a build with 4
threads. R59's scripts are those of ``66d48b5``.
R60 rebuilt both slots from a clean checkout of ``72b4c83`` beside the
locked files and ran ``make signoff`` with ``--record``; its tall layout
equals R59's and its square layout R55's byte for byte, and its row gives
the tall slot at 10,667 MT/s. R61 rebuilt the release commit ``371cbdb``
the same way without ``--record``; both layouts equal R60's.
R62 ran the testbench in Verilator on release 3.0's RTL and on the mended
RTL, and the FIFO's unit bench on both FIFOs; it builds no layout. R63 ran
the tall and square flows in a work tree on the first mended RTL, whose
issue control was changed once more while the square run was under way,
so that run's equivalence check failed; its figures are the flow's
estimate. R64 built ``80f2535`` from a clean checkout with ``--record`` and
was stopped after the square slot's first configuration, which failed the
comparison of its abstract; the tall slot's own clock tree check had
failed. R65 built ``b1faa52`` from a clean checkout with ``--record``.
R66 ran ``signoff run --release`` for all five configurations on R65's
build, from a checkout of ``53a83f5``, which adds only records and
documents to ``b1faa52``.
