..
   ===========================================================================
   r03_dfi_reset_outputs.rst  DFI outputs during a dfi reset
   ===========================================================================

=========================================
R3 DFI outputs live at a dfi reset edge
=========================================

The first complete testbench run on the full RTL (commit ``89895ea`` without
the fix) passed seven of ten runs. The three others failed on one fault.

============================== =============== =============== ===============================================
Run                            Reset asserted  Failing sample  Signals
============================== =============== =============== ===============================================
``test=resets,seed=2``         1239.900 ns     1241.151 ns     ``dfi0_cs`` 03, ``wrdata_en`` ff on both
``test=reset_sweep,seed=3``    1101.700 ns     1103.339 ns     ``dfi0_cs`` and ``dfi1_cs`` 03
``test=reset_gating,seed=9``   836.250 ns      838.026 ns      ``wrdata_en`` ff on both sub-channels
============================== =============== =============== ===============================================

The interface requires every DFI output to be 0 from the first ``dfi_clk``
edge after ``dfi_rst_n`` falls. The issue flags and burst flags are
registers with synchronous reset, so at that first edge they still held
their values and loaded the output registers once more.

The output registers of the write sequencer now load zero while the reset
is asserted (commit ``00f3fae``). All ten runs then passed, and the
workload gave 22.756 GB/s and 1.0 sector per offered cycle.
