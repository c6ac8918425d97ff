..
   ===========================================================================
   r40_grade_1200_baseline.rst  The shipped RTL timed at 1,200 MHz
   ===========================================================================

=========================================
R40 The shipped RTL timed at 1,200 MHz
=========================================

R40 is the first run of the 1,200 MHz grade, before any change of the RTL,
the grid or the spare plan. It took the RTL of release 1.4 as it ships,
the constraints with ``core_clk`` at 833.3 ps (``CORE_PERIOD_PS``, commit
``901bec3``) and the flow of release 1.4 otherwise, with 8 threads in an
empty build folder: synthesis at the new period, scan flops, clock gates,
the placement with its reports in all three modes, then the tree, repair,
routing and the final stages. ``make timing-classes`` sorted the failing
endpoints of each stage into the classes of the grade's plan, at the slow
corner with 5% derate and 30 ps setup uncertainty. The sign-off command
then judged the final layout with ``signoff/lugger_wdp_1200.toml``.

Placement
=========

At the detailed placement, with ideal clocks and placement parasitics,
``core_clk`` had +38.4 ps in ``func`` and no endpoint failed there. The
failing endpoints were reset paths of the test modes, where the reset
synchronizers are bypassed and ``core_rst_n`` is bounded to one core cycle::

    mode shift: 2 endpoints
      resets                              2      -37.1  core_rst_n -> u_fifo_0.full_gray[2]
    mode capture: 5 endpoints
      resets                              5      -60.2  core_rst_n -> meta_ready

With the tree built and the clocks propagated, before any repair
(``7_scan_order``), the classes below 0 ps and below +50 ps were as
follows, counted in the worse of ``func`` and ``capture`` (``shift`` for
the resets). A path from ``core_rst_n`` counts as a reset path, also where
it ends at a ready output. Endpoint names are cut after the register.

========================== ======= ====== =========== =============================================
Class                      Below 0 Below  Worst (ps)  Worst path
                                   +50 ps
========================== ======= ====== =========== =============================================
Slot valid lookup          0       16     +5.9        ``sec_index[6]`` to ``u_ingress.busy_group[10]``
West input and output      0       2      +4.7        ``sec_index[6]`` to ``u_ingress.busy_set``
ECC trees                  2       8      -9.2        ``u_packer_1.c4_sector[253]`` to ``c5_entry[283]``
SRAM paths                 6       41     -10.4       ``u_ingress.busy_group[15]`` to ``u_sram_1_1`` ``addr_in[0]``
Resets in the test modes   5       45     -60.2       ``core_rst_n`` to ``meta_ready`` in capture
Packer and FIFO write      0       0      --          --
Status counters            0       0      --          --
Clock controller, trunk    0       1      +45.2       ``u_dfi_clock.u_scan_en_sync`` to ``capture_window[1]``
Other                      0       21     +29.5       ``u_ingress.busy_group[15]`` to ``u_meta_queue.entry_count[1][5]``
========================== ======= ====== =========== =============================================

The causes, read from the paths:

- Slot valid lookup: ``sec_index`` arrives 450 ps after the mean clock
  arrival, and the index then selects one of 128 slot valid bits per
  sub-channel and steers the busy group registers, all in the 353 ps that
  are left of the cycle before derate. At 1,000 MHz the same path had 520.
- ECC trees: each check bit is an XOR over about 139 of the 278 bits of the
  read register, seven levels of XOR2, fed by read register outputs that
  fan out to several trees each.
- SRAM paths: the address of a macro is chosen between the buffered write,
  a new write and the packer's read, from the busy group decode, and
  crosses the die to the macro's pins on its west or east edge.
- Resets: in capture and shift the synchronizers are bypassed, so the port
  drives the synchronous reset of every register of its domain and the
  gates of the ready outputs, within one ``core_clk`` period (833.3 ps, was
  1,000) by the crossing bound of the constraints.

Routed and signed off
=====================

Repair before routing brought the flow's estimate to +21.5 ps in ``func``
and ``capture`` at SS (``8_power_recovery``). Global routing ended with no
overflow (0 of 4,046,690 tracks), and detailed routing with no violation.
On the routed layout with the flow's extraction only the slot valid lookup
stayed below +50 ps::

    mode func: 15 endpoints
      slot valid lookup                  14       31.3  sec_index[4] -> u_ingress.busy_group[9]
      west input and output paths         1       43.7  sec_index[5] -> u_ingress.busy_cleared

The whole sign-off at 1,200 MHz (``signoff run
signoff/lugger_wdp_1200.toml``) passed slack, clocks, electrical,
crossings, equivalence, the ``rtl`` check, routing, DRC and LVS::

    PASS  slack        63 of 63 items passed, 170 s
    PASS  clocks       24 of 24 items passed, 1032 s
    FAIL  bench        17 of 18 items passed, 685 s
            fail run/test=conflicts,seed=6: BENCH FAIL 5888.974 ns: run of 42 sectors: no read of the macro waited, so the case was not reached
    FAIL  ir           0 of 2 items passed, 1024 s
            fail drop/VDD: 2.7379 % (at most 2.5), 19.2 mV at u_meta_queue.u_sram_0_0.u_macro (44.031, 192.048)
            fail drop/VSS: 2.7337 % (at most 2.5), 19.1 mV at u_meta_queue.u_sram_1_0.u_macro (97.281, 45.696)

Its worst setup path was the slot valid lookup, ``sec_index[4]`` to
``u_ingress.busy_group[9]``, at +32.0 ps, and hold was +8.1 ps at FF. The
ECC trees, the SRAM paths and the reset paths were repaired by sizing and
buffers and left the worst 20 paths. Insertion delay was 320.8 ps, port
register skew 17.4 ps, standard-cell power of the workload 15.43 mW at TT,
and 29,580 cells were placed. The coverage, mutants and gate-level runs
stopped on the same ``test=conflicts`` run, and the recorded figures and the
committed abstract were not compared, since the views were not built.

Findings
========

- The figures of the plan were taken from release 1.4's sign-off at
  1,000 MHz and shifted by 166.7 ps. Synthesis and repair at 833.3 ps close
  most of that: the ECC trees miss by 9.2 ps before repair and not after it,
  and the slot valid lookup, expected 74 ps short, ends at +32.0 ps. The
  slot valid lookup is the binding class of the grade, and the ECC trees
  and SRAM paths are the classes that repair has to mend.
- Static IR drop at the grade's macro powers is 2.74% at the 64x28
  macros, as the review found (SG-01), so the grid must change.
- ``test=conflicts`` fails at 0.8333 ns on the shipped RTL. Its reads and
  sector runs are placed by delays in ns written for a 1 ns cycle, so at
  0.8333 ns the run of 42 sectors does not fill the write buffer within the
  run. The same netlist passes the run at 1,000 MHz. The testbench is
  locked, and the run is listed in ``signoff/pending``.
