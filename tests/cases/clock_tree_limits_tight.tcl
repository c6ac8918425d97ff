# ==============================================================================
# clock_tree_limits_tight.tcl  Clock tree limits below any real tree
# ==============================================================================

set insertion_clocks  {core_clk dfi_clk}
set insertion_modes   {func capture}
set insertion_max_ps  10.0
set skew_max_ps       0.1
set slvt_max_share    0.001
