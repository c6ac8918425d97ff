# ==============================================================================
# detail_route.tcl           Detailed routes and their check
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

load_stage 9_global_route
set ::clock_tree_built 1
read_modes
set_timing_context
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# The global routes are made again, as in the stage before, for their guides.
global_route

detailed_route -output_drc [file join $report_dir route_drc.rpt] \
  -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1]

check_antennas -report_file [file join $report_dir antenna.rpt]

save_stage 10_detail_route
write_def [stage_file 10_detail_route def]
