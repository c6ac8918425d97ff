# ==============================================================================
# global_route.tcl           Global routes and repair on their wires
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

load_stage 8_power_recovery
set ::clock_tree_built 1
read_modes
set_timing_context
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]


global_route -verbose -congestion_report_file [file join $report_dir congestion.rpt]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "on global routes"
report_scenes

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
strip_output_cells
detailed_placement
check_placement
connect_supplies

# The repair moved and added cells, so the routes are made again.
global_route -verbose -congestion_report_file [file join $report_dir congestion.rpt]
estimate_parasitics -global_routing
puts "after repair"
report_scenes

save_stage 9_global_route
write_def [stage_file 9_global_route def]
