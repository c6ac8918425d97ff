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

=========================================== ====== ====== ====== ======== ==========
Bank                                        Bits   Open   New    Bank mW  Saving mW
=========================================== ====== ====== ====== ======== ==========
``u_fifo_N.storage[E]``, each of 12         306    1.000  0.050  0.353    0.321
``u_packer_N.c5_entry``                     306    0.301  0.301  0.321    0
``u_sequencer_N.burst_data[B]``             288    0.141  0.141  0.18-0.33 0
``gen_macro.buffer_data``, each of 4        256    0.97   0.58   0.51-0.56 0.11-0.12
``u_ingress.input_data``                    256    1.000  0.601  0.643    0.112
``u_ingress.skid_data``                     256    1.000  0.601  0.517    0.112
``u_packer_N.c4_sector``                    256    0.301  0.301  0.23     0
``u_meta_queue.poison[N]``                  128    1.000  0.000  0.18     0.18
=========================================== ====== ====== ====== ======== ==========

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
