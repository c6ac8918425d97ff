# ==============================================================================
# eco_slack.tcl              Slack of the paths that a change edited
# ==============================================================================

# Worst setup and hold slack into the registers whose inputs a change list
# rewired, in one mode at one corner, on sign-off's parasitics. A figure for
# the records, not a check.
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(ECO_SLACK_LIBS) {
  read_liberty $lib
}
read_def $env(ECO_SLACK_DEF)
read_spef $env(ECO_SLACK_SPEF)
set clock_tree_built 1

read_sdc $env(ECO_SLACK_SDC)

set pins [get_pins $env(ECO_SLACK_PINS)]
if {[llength $pins] == 0} {
  error "no pin matches $env(ECO_SLACK_PINS)"
}
set report [open $env(ECO_SLACK_REPORT) a]
foreach {check kind} {setup max hold min} {
  set paths [find_timing_paths -to $pins -path_delay $kind -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed $check path ends at $env(ECO_SLACK_PINS)"
  }
  set path [lindex $paths 0]
  puts $report [format "%-8s %-3s %-6s %8.1f ps  %s to %s" $env(ECO_SLACK_MODE) $env(ECO_SLACK_CORNER) $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
