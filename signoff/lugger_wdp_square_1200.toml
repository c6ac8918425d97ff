# ==============================================================================
# lugger_wdp_square_1200.toml -- LUGGER-WDP sign-off, square slot, 1,200 MHz core grade
# ==============================================================================

include = ["signoff/lugger_wdp_square_1200.limits.toml", "signoff/lugger_wdp_common.toml",
           "signoff/lugger_wdp_depths.toml"]
design  = "design_1200.json"

# ------------------------------------------------------------------------------
# Slot
# ------------------------------------------------------------------------------

# The square slot (1:1), built into build/square/ with views named
# lugger_wdp_square
[vars]
slot_build = "build/square"
slot_view  = "lugger_wdp_square"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints of every grade differ in the core_clk and dfi_clk periods
# alone.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833.3", DFI_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833.3", DFI_PERIOD_PS = "937.5" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "833.3", DFI_PERIOD_PS = "937.5" }

# ------------------------------------------------------------------------------
# Goals of the grade
# ------------------------------------------------------------------------------

# Standard-cell power of the workload at TT, macros apart. The core clock
# tree and register clock pins scale with the clock, and the data activity
# is set by the DFI rate.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 16.0
