# ==============================================================================
# report_final.tcl           Routed timing in one mode at both corners
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

set mode $env(MODE)
set timing_modes [list $mode $env(MODE_SDC)]
load_stage 11_final
set ::clock_tree_built 1
read_modes
set_timing_context
extract_parasitics -ext_model_file [file join $env(PLATFORM_DIR) rcx_patterns.rules] -for_timing

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

set report [open [file join $report_dir final_$mode.rpt] w]
puts $report "Routed timing, mode $mode, extracted parasitics"
puts $report ""
puts $report [captured report_scenes]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

foreach corner $timing_corners {
  puts $report [captured {report_clock_latency -scenes ${mode}_$corner}]
  puts $report [captured {report_clock_skew -setup -scenes ${mode}_$corner}]
  puts $report [captured {report_clock_skew -hold -scenes ${mode}_$corner}]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "standard cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
puts $report ""

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

foreach corner $timing_corners {
  puts $report [captured {report_checks -path_delay max -scenes ${mode}_$corner -group_path_count 2 -fields {slew capacitance fanout} -digits 1}]
  puts $report [captured {report_checks -path_delay min -scenes ${mode}_$corner -group_path_count 2 -fields {slew capacitance fanout} -digits 1}]
}
close $report

puts [read [open [file join $report_dir final_$mode.rpt]] 3000]
