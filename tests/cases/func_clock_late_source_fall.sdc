# ==============================================================================
# func_clock_late_source_fall.sdc   Functional constraints, late core_clk fall
# ==============================================================================

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# A source latency lies ahead of every stage of the tree, so no part of the
# duty split can hold it.
set_clock_latency -source -late -fall 20 [get_clocks core_clk]
