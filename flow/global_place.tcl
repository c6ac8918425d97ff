# ==============================================================================
# global_place.tcl           Timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_spare_cells
read_constraints $env(FLOW_SDC)
check_constraints {*/SI}
set_timing_context
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -density $place_density

check_macros
save_stage 4_global_place
