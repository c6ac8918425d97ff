# ==============================================================================
# clock_tree_limits.tcl      Clock tree targets of the specification
# ==============================================================================

set insertion_clocks  {core_clk dfi_clk}
set insertion_modes   {func capture}
set insertion_max_ps  350.0
set skew_max_ps       80.0
set slvt_max_share    0.35
