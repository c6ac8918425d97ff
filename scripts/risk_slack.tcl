# ==============================================================================
# risk_slack.tcl             Setup slack of the known risks
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(RISK_LIBS) {
  read_liberty $lib
}
read_def $env(RISK_DEF)
read_spef $env(RISK_SPEF)
set clock_tree_built 1
read_sdc $env(RISK_SDC)

# Worst setup slack into the registers of each known risk, func at SS
set report [open $env(RISK_REPORT) w]
puts $report "Setup slack of the known risks, func at SS, [file tail $env(RISK_SPEF)]"
foreach {risk patterns} $known_risks {
  set ends [find_timing_paths -to [get_pins $patterns] -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no timed path ends at $patterns"
  }
  set end [lindex $ends 0]
  puts $report [format "%-16s %8.1f ps  %s to %s" $risk [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report
