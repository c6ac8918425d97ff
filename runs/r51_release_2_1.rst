..
   ===========================================================================
   r51_release_2_1.rst        Clean build and release 2.1
   ===========================================================================

==================================
R51 Clean build and release 2.1
==================================

R51 rebuilt release 2.1 from a clean checkout of commit ``3198476`` in an
empty build folder with 8 threads, in a checkout beside the locked files
so that the lock was compared too: ``make signoff`` built and signed off
the tall slot, then the square slot, each at both grades with the
project's checks, and then ran ``signoff run --release`` on all four
configurations, one run after the other. It took 108 minutes and ended with ``== signoff passed``.

The tall slot's final DEF and synthesized netlist are byte for byte those
of release 2.0 (run R43), and the square slot's those of R50 in the work
tree:

========================= ==================================================================
File                      SHA-256
========================= ==================================================================
Tall, final DEF           ``3555397a4445e008113b63626d278cc248ce8c130cbfb2924764eca96742491b``
Both, synthesized netlist ``77d7c8f97003eaa56b8666f7085326b517e3a0ba6d222767f67eadf547070b2f``
Square, final DEF         ``43416c90b74204caa8005f5f6dcd8485844aa0fc6b954000952ff4c16ad7abb6``
========================= ==================================================================

Verdicts
========

The verdict lines of the eight sign-off runs and of the project's checks
were, in the order of the run (the last four under ``--release``)::

    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-scripts: 30 passed, 2 open, 0 failed
    == signoff of the tall slot passed
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-scripts: 29 passed, 3 open, 0 failed
    == signoff of the square slot passed
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lugger_wdp_square_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    == signoff passed

Every check of the four configurations passed, in ``func``, ``shift`` and
``capture`` at SS and FF. The project's checks of the tall slot gave 30
passed and 2 open, the duty cycle at SS at each grade. Those of the square
slot gave 29 passed and 3 open: the duty cycle at each grade and the timed runs of
the dfi clock controller at SS, all listed in ``signoff/pending`` with
their figures. Among them the floorplan check with a tap in every row piece,
the scan shift through all 16 chains, the four-state reset check, the clock
controllers on the netlist (60 of 60), the clock trees at both grades, the
spare report and the counter saturation runs passed on the square's
netlist, each with its bad case failing as it must.

Worst paths of the square
=========================

The worst setup and hold path of each mode, corner and grade on sign-off's
extraction in the square slot was as follows (slack in ps).

========= ======= ====== ======== ===================================================== ====== ============================================================
Grade     Mode    Corner Setup    Setup path                                            Hold   Hold path
========= ======= ====== ======== ===================================================== ====== ============================================================
1,000 MHz func    SS     +161.7   ``u_sequencer_1.dfi_wrdata[23]`` to its port          +33.4  ``u_meta_queue.meta_ready_q`` to ``input_data[27]``
1,000 MHz func    FF     +330.1   ``u_sequencer_0.dfi_wrdata[21]`` to its port          +8.5   ``u_packer_1.c6_entry[177]`` to ``u_fifo_1`` entry 0 storage
1,000 MHz shift   SS     +171.8   ``dfi_rst_n`` to ``u_fifo_1.read_select[1]``          +33.4  ``u_meta_queue.meta_ready_q`` to ``input_data[27]``
1,000 MHz shift   FF     +562.9   ``dfi_rst_n`` to ``u_fifo_1.read_select[1]``          +8.5   ``u_packer_1.c6_entry[177]`` to ``u_fifo_1`` entry 0 storage
1,000 MHz capture SS     +161.7   ``u_sequencer_1.dfi_wrdata[23]`` to its port          +33.4  ``u_meta_queue.meta_ready_q`` to ``input_data[27]``
1,000 MHz capture FF     +330.1   ``u_sequencer_0.dfi_wrdata[21]`` to its port          +8.5   ``u_packer_1.c6_entry[177]`` to ``u_fifo_1`` entry 0 storage
1,200 MHz func    SS     +58.3    ``sec_index[6]`` to ``u_ingress.skid_group[11]``      +33.4  ``u_meta_queue.meta_ready_q`` to ``input_data[27]``
1,200 MHz func    FF     +198.6   ``sec_index[6]`` to ``u_ingress.skid_group[11]``      +8.5   ``u_packer_1.c6_entry[177]`` to ``u_fifo_1`` entry 0 storage
1,200 MHz shift   SS     +110.0   ``core_rst_n`` to ``u_fifo_1.full_gray[2]``           +33.4  ``u_meta_queue.meta_ready_q`` to ``input_data[27]``
1,200 MHz shift   FF     +469.2   ``core_rst_n`` to ``u_fifo_1.full_gray[2]``           +8.5   ``u_packer_1.c6_entry[177]`` to ``u_fifo_1`` entry 0 storage
1,200 MHz capture SS     +58.3    ``sec_index[6]`` to ``u_ingress.skid_group[11]``      +33.4  ``u_meta_queue.meta_ready_q`` to ``input_data[27]``
1,200 MHz capture FF     +198.6   ``sec_index[6]`` to ``u_ingress.skid_group[11]``      +8.5   ``u_packer_1.c6_entry[177]`` to ``u_fifo_1`` entry 0 storage
========= ======= ====== ======== ===================================================== ====== ============================================================

At 1,200 MHz the worst setup path is the ``sec_index`` input at its 450 ps
budget into the predecoded skid register, and at 1,000 MHz a DFI output at
its 380 ps budget. The worst hold path at FF crosses from SC1's packer
register to its FIFO storage, the same at both grades.

Tall slot against the square
============================

The following table compares the tall slot (R43, equal to R51's tall slot)
with the square slot (R51) at both grades.

=================================== =============== =============== =============== ===============
Figure                              Tall, 1,000     Tall, 1,200     Square, 1,000   Square, 1,200
=================================== =============== =============== =============== ===============
Setup at SS, worst                  +115.3 ps       +56.1 ps        +161.7 ps       +58.3 ps
Hold at FF, worst                   +10.2 ps        +10.2 ps        +8.5 ps         +8.5 ps
``core_clk`` insertion at SS        324.6 ps        324.6 ps        310.7 ps        310.7 ps
``dfi_clk`` insertion at SS         228.7 ps        228.7 ps        209.0 ps        209.0 ps
``core_clk`` and ``dfi_clk`` skew   69.1, 38.9 ps   69.1, 38.9 ps   54.1, 28.1 ps   54.1, 28.1 ps
Port register skew                  13.9 ps         13.9 ps         11.5 ps         11.5 ps
SLVT share                          4.25%           4.25%           6.10%           6.10%
Static IR drop, worst rail          1.30%           1.55%           1.30%           1.32%
Standard-cell power, workload       14.68 mW        15.60 mW        14.49 mW        15.40 mW
Duty cycle at SS, shortest          42.99%          41.59%          42.99%          41.59%
Die                                 124.8 x 197.1   as 1,000        156.7 x 156.6   as 1,000
Die area                            24,596.9 um2    24,596.9 um2    24,540.5 um2    24,540.5 um2
Placed cells, spares included       30,949          30,949          31,206          31,206
Placed cell area                    5,876.1 um2     5,876.1 um2     5,922.7 um2     5,922.7 um2
Spare cells, islands                742, 46         742, 46         788, 49         788, 49
Wire length                         339,606 um      339,606 um      310,103 um      310,103 um
=================================== =============== =============== =============== ===============

Both slots have the same netlist, so the bench, coverage (lines 100.0%,
branches 97.9%), mutants (30 of 30, 20 of 20 in control), throughput
(22.756 GB/s), ingress (1.000) and latency figures are the same.

The square's core clock reaches its latest register 14 ps earlier than the
tall slot's, with the trunk ending in the band and the west region on its
own branch, and its skew is 15 ps smaller. Its wire is 9% shorter, and its
standard-cell power 0.2 mW lower at both grades. Its SLVT share is higher,
6.1% against 4.25%; which repair step chose the extra SLVT cells was not
traced. The static IR drop map of the 1,200 MHz grade
(``runs/r51_ir_map.png``, from ``make SLOT=square ir-map``) has its worst
points on the macros, 9.14 mV of VDD at SC1's east 64x256 macro and 9.23 mV
of VSS at SC0's first 64x28 macro, and the standard cells below them.
