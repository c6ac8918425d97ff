# ==============================================================================
# lugger_wdp_depths.toml -- LUGGER-WDP benches at the FIFO depths, 8,533 MT/s
# ==============================================================================

# ------------------------------------------------------------------------------
# Benches at the ends of the FIFO depth range
# ------------------------------------------------------------------------------

[[extra_bench]]
top       = "lugger_wdp_tb"
files     = ["model/wdp_reference_model.sv", "tb/lugger_wdp_tb.sv"]
defines   = ["LUGGER_WDP_FIFO_DEPTH=4"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +seed=41", "+test=reset_min +seed=42", "+test=random +seed=43",
             "+test=crossing_overlap +seed=44", "+test=cut_bursts +seed=45"]

[[extra_bench]]
top       = "lugger_wdp_tb"
files     = ["model/wdp_reference_model.sv", "tb/lugger_wdp_tb.sv"]
defines   = ["LUGGER_WDP_FIFO_DEPTH=6"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +seed=61", "+test=reset_min +seed=62", "+test=random +seed=63"]

[[extra_bench]]
top       = "lugger_wdp_tb"
files     = ["model/wdp_reference_model.sv", "tb/lugger_wdp_tb.sv"]
defines   = ["LUGGER_WDP_FIFO_DEPTH=5"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +seed=51", "+test=reset_min +seed=52", "+test=random +seed=53",
             "+test=crossing_overlap +seed=54", "+test=cut_bursts +seed=55"]
