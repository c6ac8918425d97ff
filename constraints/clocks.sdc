# ==============================================================================
# clocks.sdc -- LUGGER-WDP clocks, uncertainty and derates
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core_clk and dfi_clk periods are those of the speed grade: core_clk
# 1000 or 833.3 ps, dfi_clk 937.5 ps at 8,533 MT/s or 750 ps at 10,667 MT/s.
# Every bound of one dfi_clk period below takes dfi_period.
set core_period $::env(CORE_PERIOD_PS)
set dfi_period $::env(DFI_PERIOD_PS)
create_clock -name core_clk  -period $core_period [get_ports core_clk]
create_clock -name dfi_clk   -period $dfi_period  [get_ports dfi_clk]
create_clock -name cfg_clk   -period 5000.0  [get_ports cfg_clk]
create_clock -name shift_clk -period 10000.0 [get_ports shift_clk]

# Crossing bounds take one period of the faster of core_clk and dfi_clk.
set fast_period [expr {min($core_period, $dfi_period)}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The flow sets clock_tree_built after the tree is built and reads the
# constraints again, so that port delays follow the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical timing view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
