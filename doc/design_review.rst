..
   ===========================================================================
   design_review.rst -- LUGGER-WDP plan review findings
   ===========================================================================

=====================================
LUGGER-WDP Design Review
=====================================

1 Scope
=======

The plan of the block was reviewed against the requirements before design
work started. Each finding below is a fault shown with a concrete failing
case. Serious findings would have given wrong data, a hang, or a missed
target. Minor findings were errors in a budget or a description that no
design had yet relied on. Every fix is part of the LUGGER-WDP Write-Data
Packer specification. Testbench runs are named by their plusargs.

2 Findings on the plan
======================

The following table lists the findings DR-01 to DR-18.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Efficiency mode is switched on while a single command is still in a
       command queue or in C1 to C5. Both FIFOs are empty, so the switch goes
       ahead. The late half then never finds a partner, or an old half pairs
       with the wrong half of the next pair and SC1 data is written to the
       wrong address.
     - The core controls every change. It drops ``cmd_ready``, drains its
       queues, packers and both FIFOs, and hands the change to the dfi side,
       which empties its burst registers, applies and acknowledges. The core
       then applies its own copy and raises ``cmd_ready``.
     - ``test=mode`` (commands held in every stage and waiting for late
       sectors), ``test=dfi_clock`` (``dfi_clk`` stopped through each change,
       core resets with ``dfi_clk`` slow)
   * - DR-02
     - serious
     - A single command refused at ingress in efficiency mode frees its
       slot but leaves its metadata in the queue. The next pair takes the
       wrong metadata and every later burst of that sub-channel carries a
       poisoned code, while a late sector for the freed slot blocks
       ``sec_ready`` indefinitely.
     - A refused command goes through its queue as a discard entry. It
       waits for its sector and metadata, pops the metadata, frees the slot,
       writes nothing to the FIFO and is counted in REFUSED_COUNT.
     - ``test=errors`` (refused command before and after its sector and
       metadata)
   * - DR-03
     - serious
     - A core reset alone moves the Gray write pointer from 5 to 0 in one
       edge, and the dfi side reads a false count and sends stale entries
       again. A dfi reset alone makes the core count five lost entries in a
       FIFO of four.
     - A reset never moves a pointer while the other side is live. Each
       side learns of the other's reset from its ``core_up`` or ``dfi_up``
       flag, and a pointer is set to 0 only while both sides are down.
       Ready outputs rise only after the apply handshake. The first fix, a
       synchronizer of the other side's reset, was replaced after DR-21.
     - ``test=reset_min`` (each reset in every DFI cycle of a FIFO round
       trip), ``test=resets``
   * - DR-04
     - serious
     - A synchronized glitch-free clock mux in the clock controller needs
       ``shift_clk`` edges. With ``shift_clk`` stopped after shift no capture
       pulse passes, with it running the two pulses are spent before the mux
       has switched, and the core and dfi chains lose shift edges that the
       cfg chain receives.
     - Two legs joined by an OR gate. The shift leg is a clock gate on
       ``shift_clk`` enabled by ``test_mode`` and ``scan_en`` directly, and
       the PLL leg is a clock gate opened for exactly two pulses counted
       from ``scan_en`` synchronized to the PLL clock. Each mode's
       constraints set case analysis on the gate enables, with reasons.
     - Clock controller testbench (two full-rate pulses per capture, no
       pulse under 45% over every mode change, ``shift_clk`` running and
       stopped), ``test=test_mode`` (exactly two capture cycles of each
       controller alone, with ``shift_clk`` stopped)
   * - DR-05
     - serious
     - With toggle handshakes a cfg reset alone toggles the request, so the
       core and dfi copies load the default registers, against the rule
       that a cfg reset leaves them unchanged. A core reset alone completes
       a status read that is still pending.
     - Four-phase level handshakes for the configuration copy and the status
       snapshot. A receiver copies only on the rise of its synchronized
       request, so a request that falls in a reset copies nothing.
     - ``test=registers`` (cfg reset during a pending update, core reset
       during status reads), ``test=resets``
   * - DR-06
     - serious
     - A metadata entry needs poison, tag and metadata, 29 bits, and the
       64x28 macro holds 28. The poison bit would be lost and a poisoned
       sector sent with a good code.
     - Poison bits are kept in a 128 x 1 flop array per sub-channel,
       addressed by the queue's own pointers.
     - ``test=errors`` (poisoned metadata gives an uncorrectable code)
   * - DR-07
     - serious
     - Sectors go to slots 0, 2, 4 and 6, all in macro 0, while the packer
       reads macro 0 every other cycle. The one-entry write buffer overflows,
       and ``sec_ready`` would have to predict the next cycle's read, so
       ingress falls below one sector per cycle for any order that does not
       alternate between the macros.
     - A full write buffer takes the macro from the read, which waits a
       cycle. Ingress never waits on an SRAM conflict, and ``sec_ready``
       depends only on the skid register. The specification states the
       remaining worst case, 69 core cycles, and the condition for the bound
       of 8. This fix was replaced by that of DR-23.
     - ``test=conflicts`` (latency assertion and worst-case report),
       ``test=workload`` (random slot order, ingress figure)
   * - DR-08
     - serious
     - One sector per core cycle measured over a whole sustained run cannot
       be reached, because the 256 slots fill at the drain rate of 0.71
       sectors per cycle.
     - The figure is the sectors accepted over the cycles with ``sec_valid``
       high, and the testbench offers sectors only to free slots.
     - ``test=workload`` (``FIGURE ingress_sectors_per_cycle``)
   * - DR-09
     - serious
     - Two burst registers limit ``tphy_wrlat``. At 5 a burst would
       overwrite one still being sent, or the throughput would fall to
       19.5 GB/s. The requirements do not give the PHY's value.
     - The range 1 to 4 is an integration constraint, derived in the
       interface document. A larger value needs ``ceil((W + 2) / 3)`` burst
       registers.
     - ``test=wrlat`` (sustained traffic in both modes at ``tphy_wrlat`` 1
       and 4, every beat checked, so a burst register reloaded before its
       third data cycle fails)
   * - DR-10
     - serious
     - One column of four 64x256 macros needs a core about 191 um tall, but
       the expected scan netlist gives 181 to 190 um at 1.6:1 and 54%.
     - Two staggered columns of two macros, one pair per sub-channel, with
       SC1's pair mirrored to face east.
     - Runs R1 and R4 (floorplan and placement), floorplan check in CI
   * - DR-11
     - serious
     - At RVT the core clock path through controller, trunk and tree is
       about 430 ps at SS against 350 ps, and the DFI output path counted
       from the pin misses its budget.
     - Controller wrappers and tree buffers in SLVT, flops in LVT or RVT, a
       budget of about 331 ps with derate, and every dfi flop in the east
       strip. The placed trunk of that budget was dropped at a first
       attempt and built at a second, as section 8.2 of the specification
       states.
     - Run R8 (routed sign-off slack and clock checks), the clock tree
       script of ``make signoff`` (insertion, skew and SLVT share)
   * - DR-12
     - serious
     - The ready outputs and ``reg_ack`` are registers with synchronous
       reset, so after an asynchronous reset assertion they stay high until
       the next edge and a transfer is taken while the logic is in reset.
     - Each ready output and ``reg_ack`` is gated by its domain's
       asynchronously asserted reset.
     - ``test=reset_gate`` (reset asserted between edges with valid and
       ready high)
   * - DR-13
     - minor
     - The FIFO round trip was undercounted and did not say where space is
       checked. A check at C2 gives 11.4 to 13.5 DFI cycles, more than the
       12 that four entries cover.
     - Space is checked at C5, and the trip is 8.2 to 10.3 DFI cycles.
     - ``test=workload`` throughput on the benches with ``FIFO_DEPTH`` 4,
       5 and 6
   * - DR-14
     - minor
     - Gray pointers for depth 5 or 6 counted modulo 10 or 12 change three
       bits at the wrap.
     - A cyclic Gray code of ``2 x FIFO_DEPTH`` codes from the middle of
       the 4-bit reflected code.
     - An assertion bound to both synchronized pointers of both FIFOs, in
       every run of the top-level testbench and of the benches with
       ``FIFO_DEPTH`` 4, 5 and 6 (``make ci-gray-pointer``). A FIFO copy on
       the first 12 codes of the Gray code fails it at its wrap.
   * - DR-15
     - minor
     - ``tphy_wrlat`` of 0 cannot be met, because the burst register loads
       one cycle after the issue.
     - The range starts at 1, and TIMING stores a written 0 as 1.
     - ``test=wrlat``, ``test=registers``
   * - DR-16
     - minor
     - The command fields added up to 31 bits, which left one input bit
       unread.
     - The issue gap was widened to 6 bits.
     - ``test=wrlat`` (issue gaps up to 63, which need all six bits)
   * - DR-17
     - minor
     - East-west crossings over the macros were planned on M5 to M7, but M5
       and M7 run vertically and carry the straps.
     - Crossings on M6, with sparse M6 straps over the macros.
     - Global route of run R5 (no overflow)
   * - DR-18
     - minor
     - The timing table named the west input register as the port path,
       but the binding path is ``sec_index`` through the slot lookup to the
       ``sec_ready`` register, with 461 ps allowed.
     - The table was corrected.
     - Run R1 (the worst ``core_clk`` path at placement, +78.9 ps with ideal
       clocks)

3 Findings on the second reading
================================

The following table lists the findings of a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - serious
     - A dfi reset in efficiency mode discards the FIFO entries, but one
       sub-channel can hold a pair half that the other has not yet written.
       The next pair then meets that half, and the two sub-channels stay
       one pair out of step.
     - On a dfi reset the core marks every half in flight on both
       sub-channels as a discard entry and discards the FIFO contents, as
       section 3.8 of the specification states. Each discarded half is
       counted in LOST_COUNT.
     - ``test=resets`` (dfi reset in mid-traffic in efficiency mode, and a
       dfi reset with one pair half packed while the other waits for its
       sector, which the run sets up in normal mode), ``test=reset_min``
       (dfi reset at its minimum length in efficiency mode)
   * - DR-20
     - serious
     - A read is granted the macro while its row still sits in the write
       buffer, so it returns the old sector.
     - A read never gets the macro while the buffer holds its row. The
       buffered write goes to the macro first and the read waits one cycle.
     - ``test=conflicts`` (reads that follow their own sector closely on one
       macro, checked by the burst data)
   * - DR-21
     - serious
     - A synchronizer of the other domain's reset asserts asynchronously
       into logic that is running, in any phase of its clock, and can leave
       flops between two states.
     - No domain uses another's reset. Each side learns of the other's
       reset from a flag that the other domain's reset clears
       synchronously, through a two-stage synchronizer, and pointers are
       held rather than reset while the other side is live.
     - By design no domain uses another's reset. The crossings check of
       the sign-off command on the routed netlist checks this structurally,
       and its result is given in the README's table of targets.
       ``test=reset_min`` places each reset in every DFI cycle of a FIFO
       round trip.
   * - DR-22
     - serious
     - A core or dfi reset alone clears one copy of the mode and timing
       while the other keeps its values, so the two sides run in different
       modes.
     - The core reloads its copy from the register port after every core
       reset, and the apply handshake reloads the dfi copy after every dfi
       reset. The ready outputs stay low until both copies are applied.
     - ``test=resets``, which programs efficiency mode and ``tphy_wrlat`` 4,
       resets the core and then the dfi side, and checks that the block
       comes back in them
   * - DR-23
     - serious
     - Sectors for one 64x256 macro arrive back to back while a read of
       that macro is requested and the write buffer is full. Under the fix
       of DR-07 the read waits one cycle for each such sector, so a command
       whose sector and metadata are present reaches its FIFO up to 69 core
       cycles after it was registered, against the controller's budget of 8.
     - A read waits at most one cycle. In the next cycle it takes the
       macro, and a sector for that macro waits one cycle in the input
       register while the buffer is full, so ingress waits instead. The
       bound is 6 core cycles whatever the order of the sectors. Ingress
       waits only when three sectors for one macro enter staging in
       consecutive cycles while a new read of the macro finds its buffer
       full, as sections 3.1 and 3.2 of the specification derive.
     - ``test=conflicts`` (reads of one macro every 3 cycles during runs of
       2, 22, 42 and 62 sectors for it, the run of 42 broken by a sector for
       the other sub-channel every fourth place, each read held to the bound,
       and ingress seen to wait), ``test=workload`` (random slot order,
       ``FIGURE ingress_waits`` and the ingress figure)
   * - DR-24
     - serious
     - The controller rule for held slots lets a sector for a held slot go
       ahead of the command that reads that slot. A sector for another slot
       follows it, and the command for that slot is sent before the reading
       command. That command waits at the head of its queue for a sector that
       waits behind the held one, whose slot is freed only by the command
       behind it, so ingress stops for good.
     - The rule in section 7.2 of the interface now also requires every
       command whose sector follows the held one to be sent after the
       command that reads the held sector. The block cannot detect the
       order, so this stays a rule of the controller.
     - No run. The held-slot cases of ``test=conflicts`` send the reading
       command before any command whose sector follows the held one.
   * - DR-25
     - minor
     - The controller rule for the write-latency bound named only the pacing
       of commands. A sector behind one for a held slot, metadata behind a
       push to a full queue, or commands faster than the DFI side issues them
       each delay a command past the bound, and the reference model counted
       the first two as meeting its conditions.
     - Section 7.2 of the interface states all three conditions, and the
       reference model leaves out of its check a half whose sector or
       metadata waited behind such an entry.
     - ``test=conflicts`` and ``test=random`` (the latency check of the
       reference model)

4 Findings on release 1.4
=========================

Release 1.4 changes the four status counters from wrapping at 2^16 to
saturating at 0xFFFF, as a metal-only change on the spare cells of the
release 1.3 layout. The following table lists the finding that the change
fixes.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-26
     - serious
     - TAG_MISMATCH_COUNT, POISON_COUNT, REFUSED_COUNT and LOST_COUNT wrap
       at 2^16. After 65,536 events software reads a small count and takes
       it as few errors.
     - Each counter adds the halves counted in a cycle, limits the sum to
       0xFFFF and holds 0xFFFF until ``core_rst_n``, as section 4 of the
       specification states. The snapshot and its refresh are unchanged.
     - ``test=saturation`` with ``counter=mismatch``, ``counter=poison``,
       ``counter=refused`` and ``counter=lost``, runs of the testbench
       outside its sign-off runs, on the RTL (``make counter-saturation``)
       and on the netlist of the changed layout
       (``make counter-saturation-netlist``)

5 Findings on the 1,200 MHz grade
=================================

The 1,200 MHz grade runs ``core_clk`` at 0.8333 ns, and one RTL and one
layout must sign off at both grades. Its plan and limits were read against
the requirements and the measured figures of release 1.4. The following
table lists the two findings of that reading, SG-01 and SG-02, and the two
RTL changes that the grade needs, DR-27 and DR-28.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-27
     - serious
     - The 278-bit ECC trees from the read register to the packer register
       had 110 to 136 ps of setup slack at 1,000 MHz in release 1.4, which
       shifted by 166.7 ps gives -31 to -57 ps at 0.8333 ns. Run R40, the
       shipped RTL built at 0.8333 ns, showed -9.2 ps with the tree built
       and before repair, 15 endpoints under +80 ps, which repair then
       mended by cell sizing.
     - Each check bit is split into two partial trees over the halves of its
       data bits, 63 inputs at most, registered in a new syndrome register
       (C5) and combined into the packer register in the next cycle. The
       write latency becomes 6 core cycles, and 7 when a read waits for its
       macro, against the budget of 8. The packer still starts one command
       every two core cycles, and the syndrome register loads only when a
       half advances into it.
     - Placed timing of the ECC class at 0.8333 ns
       (``make timing-classes``, runs R40 and R41), equivalence of the synthesized netlist,
       ``test=conflicts`` (latency bound on isolated writes and on reads
       during sector runs) and ``test=workload`` (write throughput) at both
       grades
   * - DR-28
     - serious
     - The input path from ``sec_index`` through the group multiplexer of
       the slot valid table to ``busy_group`` had +92.4 ps at 1,000 MHz,
       which shifted by 166.7 ps gives about -74 ps at 0.8333 ns. In run
       R40 it showed +5.9 ps with the tree built and before repair, and it
       was the worst path of the grade at sign-off, +32.0 ps. The same
       lookup ended in the drain decision in front of the macro address
       pins, -10.4 ps before repair.
     - Every sector enters the skid register first, with its index
       predecoded into a slot group and a slot. The lookup runs there, and
       its result is one register, ``slot_busy``, beside the input register.
       ``sec_ready`` stays registered and is computed from the next state of
       the lookup and of the macro arbitration, so the ports behave as
       section 3.1 of the interface states. A sector reaches staging one
       cycle later, at the second edge after its transfer.
     - Placed timing of the west input, slot valid lookup and SRAM classes
       at 0.8333 ns (``make timing-classes``, runs R40 and R41),
       ``test=conflicts`` (held slot wait and sweeps, ingress waits during
       sector runs),
       ``test=test_mode`` (core capture into the skid register) and
       ``test=workload`` (``FIGURE ingress_sectors_per_cycle``) at both
       grades
   * - SG-01
     - serious
     - Static IR drop was 16.1 mV (2.29%) at the 64x28 macros in release
       1.4. With macro powers of 7.2 and 1.8 mW at 1,200 MHz the same grid
       gives about 19.3 mV (2.76%), over the limit of 2.5%. Run R40
       measured 19.2 mV (2.74%).
     - The grid is strengthened below the fixed M7 supply pins: the M6
       straps over every macro are as wide as the M7 pins (0.544 um), which
       gives 14 V6 cuts in place of 6 at each crossing and keeps the sparse
       M6 pitch over the 64x256 pairs, and M5 runs every 1.35 um over the
       64x28 macros. Section 9 of the specification gives the straps.
     - Sign-off IR drop at both grades in run R43, 9.08 mV (1.30%) at
       1,000 MHz and 10.84 mV (1.55%) at 1,200 MHz, both at the 64x28
       macros, and the drop map of ``make ir-map``. The tall slot's layout
       of release 3.0 on the same grid gives the same figures and 11.00 mV
       (1.57%) at 10,667 MT/s (run R60).
   * - SG-02
     - serious
     - The first limits of the grade scaled the west stream budgets to
       375 ps, 45% of 0.8333 ns, a budget that the requirements do not give,
       since the scheduler's 450 ps does not shrink with the period. At
       450 ps the ``sec_index`` input path of DR-28 misses by about 74 ps.
     - The limits keep 450 ps in and out for ``sec_``, ``meta_`` and
       ``cmd_``. The slot lookup is restructured (DR-28) and the ECC trees
       are split (DR-27).
     - Placed and sign-off timing of the input paths at 0.8333 ns (runs
       R40 to R43, where the worst path of R43 is the ``meta_data`` input at
       +56.1 ps, and run R60, where the worst path at 1,200 MHz is the
       ``sec_index`` input at +55.7 ps), and the locked limits

6 Findings on the square slot
=============================

The square slot lays out the same netlist in a slot as tall as wide, and its
plan and limits were read against the requirements and the measured figures
of release 2.0 (runs R43 and R44). The following table lists the three
findings of that reading, SQ-01 to SQ-03.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SQ-01
     - serious
     - The first plan gave each 64x256 pair and its channel 80 um, which
       leaves 13.5 um between the macros and 9.5 um of rows inside the
       halos. The flow gives no tap to a row piece under 16 um, so the
       pair's write buffers and read registers (about 780 flops, 355 um2 in
       445 um2 of rows, 80%) and its SRAM clock buffers would have no legal
       rows, while 2 x 521 macro pins on the same M4 heights face each
       other across the gap. In run R43 one pin edge facing a region of
       34 um already reached 120% of the routing capacity.
     - The channel is 24 um between the macros, 20 um of tapped rows at
       about 38%. The 64x28 pairs stand at the west end of the band, the
       west region is 41.3 um wide and the band 94.5 x 54.7 um. The south
       pin segment runs 38.5 um from the corner pins to SC1's pair at
       0.336 um. Section 7.7 of the specification gives the floorplan.
     - Region densities at the first placement of run R46
       (``make SLOT=square region-density``: band 55.5%, channels 45.1%
       and 59.0%, every region under the placer's 62%) and its global
       route (no overflow, 108% at the tightest place, 0.2% of the die over
       100%). The floorplan check fails a row piece without a tap, as its
       bad case ``tests/cases/row_piece_untapped.awk`` shows.
   * - SQ-02
     - serious
     - The first plan counted the longer way from the corner pin to the
       load centroid at a few picoseconds. In run R43 the first 34 um is the
       port's own wire to the controller, and the trunk is three
       ``BUFx16f`` over about 117 um. A trunk run on to a band about 170 um
       from the pin needs five stages, 35 to 50 ps more with derate against
       the 25 ps left under 350 ps, which gives 355 to 375 ps of insertion.
     - The core clock controller stands on the port's wire at the east end
       of the south edge's free run, about 36 um from the pin. The 1,206
       loads of the west region hang on a branch off the first trunk
       buffer, and the trunk of three ``BUFx16f`` runs to the centroid of
       the other loads, so the tree below it covers only the band, the
       channels and the macros. The arrangement is kept only if the first
       clock tree measures at most 340 ps at SS, and otherwise the
       floorplan changes before routing.
     - Insertion of ``core_clk`` from its pin at the first clock tree of
       run R46 (320.1 ps at SS against 314.1 ps in the tall slot's layout
       of R43) and routed on the flow's extraction (300.0 ps), and the
       clock tree check at the sign-off of both grades in run R51
       (310.7 ps at SS, skew 54.1 ps, port registers within 11.5 ps of
       their mean)
   * - SQ-03
     - minor
     - Numbers of the first plan: the east DFI segment of 74.3 um holds 168
       pins at 9 tracks (0.432 um), not 8. The band is 54.7 um tall, not
       53, and the widths of the regions added up to 155 um, more than the
       152.4 um core. The way from the pin to the end of the trunk in R43 is
       about 151 um, not 155. Sixteen strip islands at a 12 um pitch need
       192 um, more than the strip.
     - The plan was corrected, and the specification derives the pin
       pitches and the island counts from the outline. The rules give 13
       strip islands and 30 grid islands, 788 spares, where the corrected
       plan still estimated 12, 20 and about 742.
     - The pin table of the square slot (``make SLOT=square pin-table``)
       and the spare report of run R48 (49 islands, every counter register
       within 12 um of its island and every register within 26 um of one)

7 Findings on the controller power-up
=====================================

Release 2.1 left one target of the square slot open, the timed runs of its
dfi clock controller after power-up. The trace of those runs (run R52) gave
the following finding, PU-01.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PU-01
     - serious
     - The specification gave no power-up bound for the clock controllers,
       whose flops have no reset, and the testbench counted six
       ``pll_clk`` edges from time zero at its own clock. In the square
       slot ``scan_en`` reaches the dfi controller's synchronizer 0.897 ns
       after the pin at SS, through 12 repeater cells, so a first edge at
       the synchronizer before 0.897 ns sampled an unknown pin, and
       ``clk_out`` stayed unknown through the 6th edge: 6 of 60 timed runs
       failed. The random start states of the timed runs were also drawn
       in register order and partly lost at time zero, so the slots and
       the RTL started from different states.
     - The controller RTL is unchanged. Section 5 of the specification
       states the bound: ``clk_out`` follows the pins from the 6th edge
       counted at the synchronizers from the first edge that samples the
       settled pins, and from the 7th edge counted at the block's pins.
       The testbench loads every flop by its RTL name, finds edge 1 at the
       synchronizers' pins and requires the same ``clk_out`` from edge 6
       for an unknown and eight drawn start states of each seed.
     - ``make clock-controller-proof`` (k-induction on two copies of the
       RTL) and its failing copy with a third ``scan_en`` stage, which
       also fails the testbench. Runs R52 and R53: 405 runs of each view,
       the RTL, both slots' netlists and their SDF at SS and FF, pass.

8 Findings on the testbench periods
===================================

Before the testbench is locked for the 10,667 MT/s DFI grade, release 2.3
ran every testbench at each pair of ``core_clk`` periods (0.8333 and
1.0 ns) and ``dfi_clk`` periods (0.75, 0.8, 0.9375 and 1.25 ns) in run R54.
That gave the following findings, TP-01 and TP-02. Neither is in the
design.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TP-01
     - serious
     - ``test=test_mode`` failed at 0.75 ns, and at 0.8 ns with
       ``core_clk`` at 1.0 ns, with both capture pulses in place. The
       capture check counted its 10 ``dfi_clk`` edges from the samples that
       the paused monitor kept during the wait for a ``cfg_clk`` fall
       before the pins changed, up to 6 at 0.75 ns, so the second pulse
       was seen at edge 11 or 12. At 0.9375 ns it passed by phase alone,
       and it passed a controller whose capture pair came one edge late.
     - Every test mode check counts its edges from the pin change, and a
       change before it fails. A capture must give its two cycles at
       exactly the 4th and 5th ``dfi_clk`` edges after ``scan_en`` falls,
       and the core's second pulse at the 5th core edge. Section 5 of the
       specification states the capture bound in PLL cycles.
     - ``make bench-periods`` at every pair, ``make ci-bench-periods`` at
       0.75 and 1.25 ns, and ``make bench-periods-bad``, whose late
       controller fails at 0.75 and 0.9375 ns (run R54)
   * - TP-02
     - moderate
     - The Gray pointer check failed ``test=test_mode`` at 0.8333 / 0.9375
       ns, the 1,200 MHz grade, and at 1.0 / 0.8 ns. Leaving test mode,
       one side wrote two FIFO entries within one cycle of the other's
       clock, so the synchronized pointer moved by two codes, each step
       having changed one bit. The check assumed a receiving clock at
       least as fast as the pointer steps, and CI ran it at 1.0 / 0.9375
       ns alone.
     - The check asserts that each step of the sending pointer changes one
       bit, and judges a receiving edge only when no receiving cycle that
       feeds it held two steps. It runs at every pair of periods.
     - ``make bench-periods`` and ``make ci-gray-pointer``, whose FIFO copy
       with a three-bit wrap fails both assertions (run R54)

9 Findings on the 10,667 MT/s grade
===================================

The 10,667 MT/s grade runs ``dfi_clk`` at 0.75 ns with ``core_clk`` at
1,200 MHz, in the tall slot, on one layout with that slot's other grades.
Its plan and draft limits were read against the requirements and the
measured figures of releases 2.0 to 2.2. The following table lists the
three findings of that reading, DG-01 to DG-03.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DG-01
     - serious
     - ``dfi_rst_n`` is bounded to one ``dfi_clk`` period from its pin,
       through the test bypass of the dfi reset synchronizer, to every dfi
       register. In release 2.0 its worst path in ``shift`` at SS had
       +158.4 ps (``dfi_rst_n`` to ``u_fifo_0.read_select[2]``), which
       gives -29.1 ps at 750 ps, and the same path is timed in
       ``capture``. The first plan named only the DFI outputs, the issue
       decision, the FIFO read mux and the Gray pointer path.
     - The reset distribution is planned and the bound stays one period.
       The bypass gate stands beside the ``dfi_rst_n`` pin at the middle of
       the east edge and drives a line of buffers along the middle of the
       strip, one for each 24 um stretch up to the farthest that holds
       reset loads. The ``test_occ_dfi`` and crossing bounds, and every
       class of dfi path in all three modes, are read at the first
       placement at 0.75 ns. Section 7.8 of the specification gives the
       line.
     - Timing by class at the first placement at 0.75 ns
       (``make timing-classes``, run R56: ``dfi_rst_n`` +144.0 ps in
       ``shift`` and ``capture``, ``test_occ_dfi`` +479.7 ps, crossings
       +357.6 and +553.4 ps), the reset line of run R59 (two buffers),
       timing by class on the flow's extraction of the routed layout of
       run R60 (``dfi_rst_n`` +189.2 ps in ``capture``), and sign-off
       setup of ``lugger_wdp_10667`` at SS in run R60 (+121.0 ps in
       ``shift`` and +54.1 ps in ``capture`` at worst)
   * - DG-02
     - minor
     - The two burst registers of each sub-channel cover a ``tphy_wrlat``
       of 1 to 4 DFI cycles, which at 0.75 ns is 0.75 to 3.0 ns where it
       was 0.94 to 3.75 ns. A PHY that needs 3.75 ns would need 5 cycles
       and get one burst every 3.5 DFI cycles on each sub-channel,
       24.4 GB/s against 28.4 GB/s.
     - The range stays 1 to 4 cycles. The integration notes state it in
       cycles and in ns for each grade, and a longer PHY latency needs a
       third burst register, which this release does not add.
     - ``test=wrlat`` at ``tphy_wrlat`` 4 at 0.75 ns, which requires one
       burst every three DFI cycles on each sub-channel under sustained
       traffic, in ``make bench-periods`` (run R54) and in the sign-off of
       ``lugger_wdp_10667`` (runs R59 and R60)
   * - DG-03
     - minor
     - The draft limits of the grade took macro powers of 7.2 and 1.8 mW,
       scaled with ``core_clk``, but each macro's access rate rises by
       1.25 with the DFI rate (0.889 against 0.711 sectors a ns), so the
       factor of 1.2 no longer bounds it.
     - 7.5 and 1.875 mW in the locked limits of the grade, with the
       reason. Section 9 of the specification gives the figures.
     - Sign-off IR drop of ``lugger_wdp_10667`` in run R60, 11.00 mV
       (1.57%) on VSS at ``u_meta_queue.u_sram_1_0``

10 Findings on resets that meet the crossing
============================================

Release 3.0 was read for what happens when a reset of one domain meets the
restart, a handshake or a FIFO write of another. The following table lists
the eight failing cases of that reading, RC-01 to RC-08. Each test named
below fails on the RTL of release 3.0 and passes on the mended RTL (run
R62), and the sign-off bench runs it at every grade.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-01
     - serious
     - ``core_clk`` 1.0 ns, ``dfi_clk`` 0.9375 ns, traffic. A dfi reset of
       8 cycles ends, and the dfi side copies the write pointer (1) at its
       apply. ``core_rst_n`` falls 1.4 to 6.5 ns later, and the core, still
       seeing ``dfi_up`` low, clears its write pointer to 0. The dfi side
       sees 2 x ``FIFO_DEPTH`` - 1 entries and sends halves that the dfi
       reset had discarded and counted.
     - No pointer is cleared on a stale view of the other side. The write
       pointer only follows the read pointer while the core sees the dfi
       side down, and the read pointer returns to 0 only in a dfi reset
       while the core is down with no request up (specification 3.8).
     - ``test=crossing_dfi_core``
   * - RC-02
     - serious
     - ``core_clk`` 0.8333 ns, depth 4. ``core_rst_n`` falls 0.9 ns before
       ``dfi_rst_n`` rises and is held 24 cycles. The core clears its write
       pointer while the read pointer stays at 5, and a second core reset
       during the restart clears it again after the dfi side has copied it.
       A half sent 52 DFI cycles before is sent again.
     - As RC-01. A request that finds the dfi side down waits until the
       write pointers have followed the read pointers, and the dfi side
       then waits until it sees them equal and keeps its read pointers.
     - ``test=crossing_overlap``, also at depths 4 and 5
   * - RC-03
     - serious
     - ``core_clk`` 0.8333 ns, every accepted half sent (pointers at 2 and
       5). A core reset of 8 to 12 cycles, then a dfi reset 0 to 18 ns after
       its release. The dfi side, seeing ``core_up`` low, clears its read
       pointers, and the core counts write minus read, 7, as lost with
       nothing in flight.
     - The core counts the entries from the retire pointer, which no reset
       moves, to its write pointer, three cycles after it sees ``dfi_up``
       fall and before its write pointer moves.
     - ``test=crossing_core_dfi`` (LOST_COUNT exactly 0)
   * - RC-04
     - serious
     - ``core_rst_n`` falls within the setup and hold window of a core edge
       at which a packer writes its FIFO. ``write_accept`` takes the
       asynchronously asserted reset, so some pointer flops take the write
       and the select and entry gate do not. After the restart word 9 comes
       out as a stale copy of word 3, words 100 and 105 are lost and 8 and
       106 are sent twice.
     - The FIFO takes no reset. Every signal that moves a pointer or opens
       an entry gate is launched by a register of its own clock, and state
       that holds through a reset takes the reset through one register
       (the core's ``reset_launched``, the dfi side's read pointer clear).
     - ``make ci-fifo-split`` (unit bench of the FIFO at depths 4 to 6, in
       two simulators), which fails on release 3.0's FIFO
   * - RC-05
     - serious
     - ``core_clk`` 0.8333 ns, ``dfi_clk`` 0.9375 to 0.944 ns, TIMING 16
       and 1. A second core reset falls while the dfi side waits for its
       burst registers in the restart's apply. The core sets
       ``apply_config`` to the default, the dfi side copies it and
       acknowledges a withdrawn request, and the core takes that
       acknowledge as its own. Every command then leaves with spacing 3 and
       ``tphy_wrlat`` 2.
     - ``apply_config`` has no reset and loads only with a new request. The
       dfi side acknowledges only a request that it still sees, and returns
       ``apply_seen``. The core raises a request only while it sees
       ``apply_ack`` and ``apply_seen`` low.
     - ``test=restart_apply``
   * - RC-06
     - serious
     - A core reset clears the snapshot while the register port can still
       copy it on an acknowledge seen two cfg cycles late. STATUS reads 0x1
       with zero counters in about one reset of three, and a copy edge that
       meets the clearing edge can take a mix of bits.
     - The snapshot has no reset and loads only out of reset, and its
       acknowledge can only fall in a core reset. STATUS and the counters
       show the last snapshot until the first refresh after the release
       (interface 6.1).
     - ``test=restart_status``
   * - RC-07
     - serious
     - ``core_clk`` 1.0 ns, ``core_rst_n`` low 24 cycles. The register port
       starts the restart's copy two cfg cycles after the assertion, and a
       TIMING write taken up to 9 cfg cycles later only sets the pending
       flag. The core restarts with the old ``tphy_wrlat`` and accepts
       commands under it.
     - The core's acknowledge follows its request through a reset and only
       a copy taken out of reset loads the core, so the register port sends
       the current values until one arrives after the release. A copy
       carries a write taken at its own edge.
     - ``test=restart_load``
   * - RC-08
     - serious
     - Spacing 3, ``tphy_wrlat`` 1 to 4, a command on each sub-channel every
       3 DFI cycles, a dfi reset of 8 cycles at any point. 1 to 4 bursts
       whose commands were on the pins up to W + 2 cycles before the reset
       lose data cycles, and LOST_COUNT counts none of them.
     - A retire pointer steps for each burst whose last data cycle has left
       the pins with the reset still high, and the lost count reads it
       (specification 3.5). The full flag still reads the read pointer, so
       the throughput is unchanged at depths 4 to 6.
     - ``test=cut_bursts`` (LOST_COUNT exact), ``test=workload`` at every
       grade and depth
