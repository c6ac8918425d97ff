# ==============================================================================
# report_place.tcl           Placed timing and cell counts in one mode
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $env(MODE)
load_stage 6_detail_place
read_constraints $env(MODE_SDC)
check_constraints
set_timing_context
estimate_parasitics -placement

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

set report [open [file join $report_dir place_$mode.rpt] w]
puts $report "Placed timing, mode $mode, slow corner"
puts $report "derate early [expr {1.0 - $timing_derate}] late [expr {1.0 + $timing_derate}], ideal clocks, placement parasitics"
puts $report ""

# ------------------------------------------------------------------------------
# Setup slack per clock
# ------------------------------------------------------------------------------

puts $report [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set text [captured {report_checks -path_group $clock -path_delay max -format end -group_path_count 1}]
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> worst]} {
    puts $report [format "%-12s %10s %12s %10s" $clock - - -]
    continue
  }
  set text [captured {report_checks -path_group $clock -path_delay max -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0}]
  set tns 0.0
  set failing 0
  foreach {- slack} [regexp -all -inline {(-[0-9.]+) \(VIOLATED\)} $text] {
    set tns [expr {$tns + $slack}]
    incr failing
  }
  puts $report [format "%-12s %10.1f %12.1f %10d" $clock $worst $tns $failing]
}
puts $report ""

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set count [dict create total 0 logic 0 flops 0 buffers 0 clock_gates 0 taps 0 macros 0 slvt 0]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr count macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    dict incr count taps
    continue
  }
  dict incr count total
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr count slvt
  }
  if {[string match ICG* $name]} {
    dict incr count clock_gates
  } elseif {[$master isSequential]} {
    dict incr count flops
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr count buffers
  } else {
    dict incr count logic
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

puts $report "Cells"
puts $report [format "  %-28s %8d" "placed standard cells" [dict get $count total]]
puts $report [format "  %-28s %8d" "logic cells" [dict get $count logic]]
puts $report [format "  %-28s %8d" "buffers and inverters" [dict get $count buffers]]
puts $report [format "  %-28s %8d" "flops" [dict get $count flops]]
puts $report [format "  %-28s %8d" "clock gates" [dict get $count clock_gates]]
puts $report [format "  %-28s %8d" "taps and end caps" [dict get $count taps]]
puts $report [format "  %-28s %8d" "macros" [dict get $count macros]]
puts $report [format "  %-28s %7.1f%%" "SLVT share" [expr {100.0 * [dict get $count slvt] / [dict get $count total]}]]
puts $report [format "  %-28s %7.1f%%" "utilization" [expr {100.0 * $area / $core_area}]]
puts $report ""

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# The three worst paths of each clock, then its worst path between
# registers, which ports with ideal clocks can hide
set launch  [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $report [captured {report_checks -path_group $clock -path_delay max -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1}]
  puts $report [captured {report_checks -path_group $clock -path_delay max -group_path_count 1 \
    -from $launch -to $capture -fields {fanout capacitance slew} -digits 1}]
}
close $report

puts [read [open [file join $report_dir place_$mode.rpt]] 2000]
