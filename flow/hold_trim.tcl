# ==============================================================================
# hold_trim.tcl              Spare hold cells after the routed repair
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

# The repair on the routed wires pads each end on its own extraction of the
# new routes, which asks for more padding than the extraction of the final
# layout. Timed on the latter, the cells that it left spare go here, and no
# cell is added, so the stage cannot undo itself.
load_stage 10_eco
read_spef -name routed [stage_file 10_eco spef]
set ::clock_tree_built 1
read_modes routed
set_timing_context
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

puts "repaired"
report_scenes

source [file join $flow_dir eco_edits.tcl]

begin_edit
remove_spare_hold_cells "spare hold cells" $hold_trim_margin
finish_edit "spare hold cells"
check_antennas -report_file [file join $report_dir trim_antenna.rpt]

save_stage 10_hold_trim
write_def [stage_file 10_hold_trim def]
