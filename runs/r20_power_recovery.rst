..
   ===========================================================================
   r20_power_recovery.rst     Power and area of release 1.1, and recovery
   ===========================================================================

=======================================
R20 Power and Area Recovery
=======================================

Release 1.1 (runs R18 and R19) spends 23.62 mW of standard-cell power in
the sustained workload at TT, and no record said where. This record first
takes that power apart on the R18 layout, with ``make power-breakdown`` on
sign-off's power folder of R18 and ``make idle-power`` on its final
netlist. Every figure of this first part is from R18.

1 Where the power goes
======================

The workload is sign-off's activity run of the testbench (``test=workload``,
6,833.1 ns). Sign-off's instance table at TT splits as follows. The flop
clock-pin part comes from a second power analysis with every register pin
but the clock held still.

===================================== ======= ======== ======
Group                                 Cells   mW       Share
===================================== ======= ======== ======
Clock tree buffers and inverters      532     4.700    6.2%
Clock gates                           262     1.318    1.7%
Register clock pins                   9,531   8.509    11.1%
Register internal, rest               9,531   2.242    2.9%
Combinational logic                   24,999  5.802    7.6%
Hold cells                            4,170   0.997    1.3%
Leakage RVT / LVT / SLVT              --      0.038    0.0%
Standard cells                        39,497  23.623   30.9%
Macros (Liberty and stated power)     8       52.764   69.1%
===================================== ======= ======== ======

By unit, the crossing FIFOs take 7.66 mW of standard-cell power, the
ingress 6.63 mW (its macros aside) and the sequencers 3.61 mW. Of 9,531
registers, 4,034 (42.3%) sit behind a clock gate. No register of either
FIFO, of the command ingress or of the register port does. The core tree
takes 12.24 mW with its register clock pins (84% of the clock network),
the dfi tree 2.27 mW.

The widest banks, with the share of workload cycles in which their clock
reaches them (open) against the share in which at least one bit changes
(new), are listed in the following table.

=========================================== ====== ====== ====== ========== ==========
Bank                                        Bits   Open   New    Bank mW    Saving mW
=========================================== ====== ====== ====== ========== ==========
``u_fifo_N.storage[E]``, each of 12         306    1.000  0.050  0.353      0.321
``u_packer_N.c5_entry``                     306    0.301  0.301  0.27-0.32  0
``u_sequencer_N.burst_data[B]``             288    0.141  0.141  0.18-0.33  0
``gen_macro.buffer_data``, each of 4        256    0.97   0.58   0.51-0.56  0.11-0.12
``u_ingress.input_data``                    256    1.000  0.601  0.643      0.112
``u_ingress.skid_data``                     256    1.000  0.601  0.517      0.112
``u_packer_N.c4_sector``                    256    0.301  0.301  0.23       0
``u_meta_queue.poison[N]``                  128    1.000  0.000  0.18       0.18
=========================================== ====== ====== ====== ========== ==========

Saving is the bank's clock power times one less new over open. The twelve
FIFO entries alone account for 3.85 mW: synthesis left them without a gate,
because the enable that the write pointer selects was judged too late for
one, so every entry is clocked in every core cycle and takes a word in one
of twenty. The write buffers' gate opens whenever the buffer is empty, in
97% of cycles, while the buffer takes a sector that it keeps in far fewer.
The metadata poison bits never change in this workload, so their saving is
reachable only by an enable on a change of value, which the design does not
have.

The idle power comes from a netlist run of the project's own
(``scripts/idle_power_tb.sv``): every clock but ``shift_clk`` at its
period, resets released at their minimum length, the register port left
idle once STATUS shows the configuration applied, and no traffic, timed
from 500 to 2,500 ns on sign-off's TT parasitics. All 169,759 pins were
annotated from the dump.

============== ========= ========= =========
Group          Idle mW   Workload  Unit
============== ========= ========= =========
Sequential     8.556     10.755    mW
Combinational  0.012     6.804     mW
Clock          5.490     6.063     mW
Macro          22.546    52.764    mW
Total          36.604    76.386    mW
============== ========= ========= =========

The idle figure has no stated macro power: the 30 mW that sign-off adds on
top of Liberty for the eight macros is not in it. In idle the clock network
and the register clock pins still take 14 mW, because four registers in
ten are clocked in every cycle whatever they hold.

2 Runs
======

The changes were judged run by run on the layout of the current flow, each
from the stage that it changed, with 8 threads. The following runs decided
something.

- R21 ran the first layout of the new RTL: each FIFO entry behind a clock
  gate of its own, and the write buffers loaded only with the sectors of
  their own macro (section 3 of this record). Synthesis fell from 31,850
  to 23,791 cells and from 5,128 to 4,332 um2. The SRAM clocks took the
  tree two levels above their nearest leaf buffer. The router's own power
  recovery took back every move that it tried and changed nothing. The
  first removal of spare hold cells timed every mode without wires,
  because a SPEF read for a corner reaches no scene of a mode, and the
  repair after it put back what it took out. The ECO stage now reads its
  parasitics by name for every scene.
- R22, with wires in the ECO's timing, ended with 3,913 hold cells, 2,856
  of them on scan SI hops. A hop has no logic, so the skew between the
  leaves of its two flops must be padded, and the FIFO entries' new gated
  branches had added such skew. Its partial sign-off gave 14.44 mW of
  standard-cell power, setup +54.9 ps at SS and hold +5.7 ps at FF.
- R23 took out the chains of one-load buffers that the tree builder puts
  ahead of each clock controller's own registers, and let hold repair use
  the kit's delay cells. The delay cells left the count at 4,164 (3,271 of
  them ``HB1xp67``) and cost 17 ps of setup in the flow's view, so they were
  dropped.
- R24 restitched the chains leaf by leaf after the tree (2,142 hold cells)
  and added the power recovery stage. Its whole sign-off failed the outline
  goal, because the floorplan had sized the core from the smaller netlist
  (23,047 um2 against at least 24,080), and gave a clock skew figure of
  255 ps, the controller registers now being clocked at the root. The
  outline is frozen at that of release 1.1 since, and the chains stay.
- R25 built the trees of ``BUFx12f`` and ``BUFx16f`` alone with clusters of
  32, to load each buffer where its falling edge leads its rising one in
  the library's tables. The shortest low phase at SS stayed at 43.59%
  (``core_clk``) and 43.20% (``dfi_clk``), the core skew rose to 66.9 ps and
  setup fell by 39 ps in the flow's view, so the trees stay as they were.
- R26 ran a second removal of spare hold cells after the repair on the
  routed wires. It read the repair's working parasitics, took out 1,028
  cells and the next repair put back 969, so the ECO stage keeps one
  removal and one repair.
- R27 kept the outline and passed every check of sign-off but ``record``
  with 2,254 hold cells, of which 954 were spare by the project's hold
  report at the 10 ps margin on the extraction of the final layout.
- R28 added a stage after the repair that takes those cells out on the
  final extraction and adds none.

3 Changes
=========

The RTL changed in two places, for the reasons of section 1. Each FIFO
entry has a clock gate of its own behind the clock gate wrapper, opened in
the cycle that writes it. The write buffers' data registers load only a
sector that leaves the input register for their own macro. The netlist is
proved equal to the RTL before and after scan stitching, the locked
testbench passes unchanged (18 of 18 runs, coverage 100.0% of lines and
99.6% of branches), and the control mutants are all caught. The new RTL
draws another mutant 21 (bit 2 of the FIFO fill count stuck at 1 in its
compare), which changes the lost count after a dfi reset with two or three
entries in a FIFO. Only the depth-6 bench catches it, so the design's own
bench catches 29 of 30 mutants (96.7%) where R18's draw gave 30 of 30.

The flow changed as sections 7.1, 8.1, 10 and 12 of the specification
describe: the outline stays frozen, the SRAM clocks lead the registers, the
chains follow the clock leaves, a stage recovers power on paths with slack,
and after routing the ECO stage takes out spare hold cells, repairs hold to
a 10 ps margin, and a last stage takes out what the repair left spare.

4 Before and after
==================

R28 ran the flow of commit ``147bfac``. The following table sets its whole
sign-off and the project's checks against R18. Power is the workload at TT.

================================================ ================== ==================
Figure                                           R18                R28
================================================ ================== ==================
Standard-cell power, workload                    23.623 mW          14.500 mW
Clock tree buffers and inverters                 4.700 mW (532)     3.216 mW (890)
Clock gates                                      1.318 mW (262)     1.002 mW (274)
Register clock pins                              8.509 mW           3.709 mW
Register internal, rest                          2.242 mW           2.170 mW
Combinational logic                              5.802 mW           4.101 mW
Hold cells                                       0.997 mW (4,170)   0.238 mW (1,308)
Leakage of the standard cells                    0.038 mW           0.048 mW
Macros (Liberty and stated)                      52.764 mW          52.764 mW
Total, workload                                  76.386 mW          67.264 mW
Total, idle                                      36.604 mW          28.757 mW
Registers behind a clock gate                    4,034 (42.3%)      7,706 (80.9%)
Crossing FIFOs, both                             7.664 mW           1.159 mW
Ingress without its macros                       6.624 mW           4.453 mW
Core tree with register clock pins               12.239 mW          5.491 mW
dfi tree with register clock pins                2.267 mW           2.430 mW
Synthesized cells and area                       31,850, 5,128 um2  23,791, 4,332 um2
Placed cells, no fill or taps                    39,497             28,698
Cell area, placed                                6,582.3 um2        5,518.6 um2
Die                                              24,596.9 um2       24,596.9 um2
Hold cells on SRAM inputs / ports / scan / other 2,637 / 864 /      23 / 827 /
                                                 475 / 194          448 / 10
Setup at SS, func and capture                    +94.5 ps           +110.4 ps
Setup at SS, shift                               +253.1 ps          +261.5 ps
Hold at SS, all modes                            +26.1 ps           +27.6 ps
Hold at FF, func and capture / shift             +5.7 / +3.6 ps     +4.0 / +7.9 ps
Insertion at SS, core / dfi                      296.5 / 270.1 ps   326.7 / 254.2 ps
Skew at SS, core / dfi / cfg                     34.5 / 71.7 /      66.8 / 56.4 /
                                                 3.7 ps             2.3 ps
Port registers from their mean                   15.6 ps            16.4 ps
SLVT share                                       2.56%              4.71%
IR drop                                          2.29%, 16.06 mV    2.29%, 16.06 mV
Duty cycle at SS, core / dfi (clock-duty)        43.50 / 43.73%     43.18 / 43.99%
Duty cycle at FF, worst                          45.51%             45.68%
ECC trees, setup at SS into C5                   +112.4 ps          +135.9 ps
Issue decision, setup at SS                      +432.3 ps          +441.3 ps
Write throughput, ingress                        22.756 GB/s, 1.000 22.756 GB/s, 1.000
================================================ ================== ==================

The standard-cell power fell by 38.6% at the same throughput, against the
10% of the target. The FIFO entries gave most of it: their clock is now
open in one cycle of twenty, as they take a word, and their enable
multiplexers are gone. The write buffers now take their clock in 15% of
cycles where it was 97%. The ``dfi_clk`` tree draws 0.16 mW more, since
its tree builder drew a deeper branch to SC0's burst registers.

The worst setup paths at SS in ``func`` and ``capture`` run from the port
``sec_index`` through the slot lookup to ``u_ingress.busy_group`` (+110.4 ps
in R28). The worst hold path at FF in ``func`` and ``capture`` runs from the
port ``sec_data[168]`` to ``u_ingress.skid_data[168]`` (+4.0 ps), and in
``shift`` it ends on the scan input of ``u_sequencer_0.burst_data[0][115]``
(+7.9 ps). The placement picture with the pins is ``runs/r28_cells.png``,
drawn by ``make images`` from the final layout of R28.

The duty cycle from sign-off timing (``make clock-duty``) was measured on
each layout of this job that still existed, as the following table gives.
It gives the shortest low phase in ``func``, in percent of the period. R26
was overwritten by R27 before it was measured.

====== ============ ============ ============ ============
Run    core_clk SS  dfi_clk SS   core_clk FF  dfi_clk FF
====== ============ ============ ============ ============
R18    43.50        43.73        46.52        45.51
R21    42.98        43.86        46.13        45.20
R22    42.98        43.83        46.04        45.18
R23    43.42        43.45        46.09        44.79
R24    43.40        43.59        46.06        44.95
R25    43.59        43.20        46.01        44.72
R27    43.18        43.99        46.38        45.68
R28    43.18        43.99        46.38        45.68
====== ============ ============ ============ ============

R23, R24 and R25 also missed 45% at FF on ``dfi_clk``, which R28 meets.

Not checked: the saving of the bank table of section 1 assumes clock power
in proportion to the open share and charges no gate. The poison bits and
the skid register are still clocked in every cycle, since their saving
needs an enable on a change of value (0.35 mW and 0.11 mW by that table).
The idle figure has no stated macro power and no glitch power.
