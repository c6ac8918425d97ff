# ==============================================================================
# detail_place.tcl           Repair at the slow corner and legal placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_scan_stitch
read_constraints $env(FLOW_SDC)
check_constraints
set_timing_context
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Each constant input gets a tie cell of its own next to it. The spare
# islands keep their own ties.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_spare $inst]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  if {[string match TIEHI* $cell]} {
    lappend ties $cell/H
  } elseif {[string match TIELO* $cell]} {
    lappend ties $cell/L
  }
}
foreach tie [lsort -unique $ties] {
  repair_tie_fanout $tie
}

# Every switching port gets a buffer of its own next to its pin.
buffer_ports

# In the tall slot the DFI output registers stand in columns at their pins,
# and the dfi reset runs along the strip on a line of its own.
if {$dfi_output_column || $dfi_reset_line} {
  source [file join $flow_dir dfi_side.tcl]
}
if {$dfi_output_column} {
  place_output_column
}
if {$dfi_reset_line} {
  place_reset_line
}
if {$dfi_output_column || $dfi_reset_line} {
  detailed_placement
}

# scan_en is held by case analysis in the functional constraints, so its
# net is buffered only when case ports are included.
estimate_parasitics -placement
repair_design -case_ports
strip_output_cells

# ------------------------------------------------------------------------------
# Timing repair and legal placement
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup
strip_output_cells
detailed_placement
optimize_mirroring
check_placement
check_macros
connect_supplies

report_worst_slack -max
report_tns

save_stage 6_detail_place
write_def [file join $layout_dir $top.placed.def]
write_verilog [stage_file 6_detail_place v]
