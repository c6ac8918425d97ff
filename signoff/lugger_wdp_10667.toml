# ==============================================================================
# lugger_wdp_10667.toml -- LUGGER-WDP sign-off, 10,667 MT/s DFI grade
# ==============================================================================

include = ["signoff/lugger_wdp_10667.limits.toml", "signoff/lugger_wdp_common.toml"]
design  = "design_10667.json"

# ------------------------------------------------------------------------------
# Slot
# ------------------------------------------------------------------------------

# The tall slot (1.6:1), built into build/ with views named lugger_wdp
[vars]
slot_build = "build"
slot_view  = "lugger_wdp"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints of every grade differ in the core_clk and dfi_clk periods
# alone.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833.3", DFI_PERIOD_PS = "750.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833.3", DFI_PERIOD_PS = "750.0" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "833.3", DFI_PERIOD_PS = "750.0" }

# ------------------------------------------------------------------------------
# Benches at the ends of the FIFO depth range, at 750 ps dfi_clk
# ------------------------------------------------------------------------------

[[extra_bench]]
top       = "lugger_wdp_tb"
files     = ["model/wdp_reference_model.sv", "tb/lugger_wdp_tb.sv"]
defines   = ["LUGGER_WDP_FIFO_DEPTH=4"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +seed=41 +dfi_period_ns=0.75", "+test=reset_min +seed=42 +dfi_period_ns=0.75", "+test=random +seed=43 +dfi_period_ns=0.75"]

[[extra_bench]]
top       = "lugger_wdp_tb"
files     = ["model/wdp_reference_model.sv", "tb/lugger_wdp_tb.sv"]
defines   = ["LUGGER_WDP_FIFO_DEPTH=6"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +seed=61 +dfi_period_ns=0.75", "+test=reset_min +seed=62 +dfi_period_ns=0.75", "+test=random +seed=63 +dfi_period_ns=0.75"]

[[extra_bench]]
top       = "lugger_wdp_tb"
files     = ["model/wdp_reference_model.sv", "tb/lugger_wdp_tb.sv"]
defines   = ["LUGGER_WDP_FIFO_DEPTH=5"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +seed=51 +dfi_period_ns=0.75", "+test=reset_min +seed=52 +dfi_period_ns=0.75", "+test=random +seed=53 +dfi_period_ns=0.75"]

# test=conflicts at the 8,533 MT/s period as well. A stuck bit 4 of the
# address of SC0's first metadata macro (mutant 16) passed every run of the
# bench at this grade's periods, and this run fails it, as it does in the
# configurations of the 8,533 MT/s grades. The design is the same at both
# DFI rates.
[[extra_bench]]
top       = "lugger_wdp_tb"
files     = ["model/wdp_reference_model.sv", "tb/lugger_wdp_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=conflicts +seed=6 +dfi_period_ns=0.9375"]

# ------------------------------------------------------------------------------
# Goals of the grade
# ------------------------------------------------------------------------------

# Standard-cell power of the workload at TT, macros apart. The dfi_clk tree,
# the dfi register clock pins and the data activity scale with the DFI rate
# (1.25 over 8,533 MT/s), the core clock tree not at all.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 18.5
