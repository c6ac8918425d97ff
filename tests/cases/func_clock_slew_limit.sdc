# ==============================================================================
# func_clock_slew_limit.sdc  Functional constraints with a 1 ps clock slew
# ==============================================================================

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# No clock pin of the kit switches in 1 ps.
set_max_transition -clock_path 1 [all_clocks]
