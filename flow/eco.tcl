# ==============================================================================
# eco.tcl                    Hold and electrical repair on the routed wires
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

# The kit has one set of extraction rules, so one extraction serves both
# corners.
load_stage 10_detail_route
read_spef -name routed [stage_file 10_detail_route spef]
set ::clock_tree_built 1
read_modes routed
set_timing_context
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

puts "routed"
report_scenes

source [file join $flow_dir eco_edits.tcl]

# ------------------------------------------------------------------------------
# Spare hold cells
# ------------------------------------------------------------------------------

# Hold repair on the placement pads for wires that routing then makes slower
# or faster, and pads every mode and corner at once. On the extracted wires
# a hold cell goes where the worst hold path through it, at each corner,
# keeps the post-route margin without the cell's own delay.

begin_edit
remove_spare_hold_cells "hold cells" $eco_hold_margin
finish_edit "hold cells"

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The paths are timed again on wires extracted from the new routes, and the
# ends under the margin get hold cells, which are routed and timed again.
set extraction_rules [file join $env(PLATFORM_DIR) rcx_patterns.rules]
repair_routed_timing -hold_margin $eco_hold_margin -skip_design \
  -extract_args [list -ext_model_file $extraction_rules]
puts "hold cells after repair: [llength [hold_cells]]"

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Sign-off judges the slew of every net, also of the test pins that case
# analysis holds in each mode, so the repair must see them switch.
set switching_ports {test_mode scan_en}
foreach {mode sdc} $timing_modes {
  set_mode $mode
  unset_case_analysis [get_ports $switching_ports]
}

puts "before the electrical repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Nets of ports under case analysis, such as test_mode, are left alone by the
# repair unless asked for, and their routed wires can break the slew limit.
set repair_options {}
if {$eco_slew_margin > 0} {
  lappend repair_options -slew_margin $eco_slew_margin
}
begin_edit
repair_design -case_ports {*}$repair_options
strip_output_cells
puts "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
finish_edit "electrical repair"

check_antennas -report_file [file join $report_dir eco_antenna.rpt]

save_stage 10_eco
write_def [stage_file 10_eco def]
