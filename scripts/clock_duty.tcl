# ==============================================================================
# clock_duty.tcl             Duty cycle at every register clock pin
# ==============================================================================

set mode   $env(DUTY_MODE)
set corner $env(DUTY_CORNER)

set measured_clocks {core_clk dfi_clk shift_clk}
set min_share       0.45

# Clocks that must reach registers in each mode
set expected_clocks [dict create \
  func    {core_clk dfi_clk} \
  shift   {shift_clk} \
  capture {core_clk dfi_clk shift_clk}]

# ------------------------------------------------------------------------------
# Layout, one corner
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(DUTY_LIBS) {
  read_liberty $lib
}
read_def $env(DUTY_DEF)

set clock_tree_built 1
read_sdc $env(DUTY_SDC)
set_propagated_clock [all_clocks]

# The placed layout, which stands in while the later stages are built, has
# no extracted parasitics and is timed on the placement estimate.
if {$env(DUTY_SPEF) ne ""} {
  read_spef $env(DUTY_SPEF)
  set parasitics "extracted, [file tail $env(DUTY_SPEF)]"
} else {
  source [file join $env(PLATFORM_DIR) setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Phases at each clock pin
# ------------------------------------------------------------------------------

# The fall arrival holds the half period of the clock's waveform, so a phase
# is the difference of two arrivals, taken modulo the period where the tree
# inverts. The shortest high phase pairs an early fall with a late rise, and
# the shortest low phase an early rise with a late fall.
proc phase {from to period} {
  set phase [expr {fmod($to - $from, $period)}]
  if {$phase < 0} {
    set phase [expr {$phase + $period}]
  }
  return $phase
}

set worst      [dict create]
set unreadable {}
foreach pin [all_registers -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $measured_clocks} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] == 0} {
    continue
  }

  # The arrivals of a pin are the worst over its clocks, so a pin with two
  # measured clocks cannot be read.
  set name [get_full_name $pin]
  if {[llength $clocks] > 1} {
    lappend unreadable "$name has [llength $clocks] clocks"
    continue
  }
  set clock  [get_name [lindex $clocks 0]]
  set period [get_property [lindex $clocks 0] period]

  set arrivals {}
  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 100.0 * $period} {
      lappend unreadable "$name $property is '$value'"
      break
    }
    lappend arrivals $value
  }
  if {[llength $arrivals] != 4} {
    continue
  }
  lassign $arrivals rise_late rise_early fall_late fall_early

  set high [phase $rise_late $fall_early $period]
  set low  [phase $fall_late $rise_early $period]
  dict incr worst $clock,pins
  foreach {kind value} [list high $high low $low] {
    if {![dict exists $worst $clock,$kind] || $value < [lindex [dict get $worst $clock,$kind] 0]} {
      dict set worst $clock,$kind [list $value $name]
    }
  }
  dict set worst $clock,period $period
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $env(DUTY_REPORT) w]
set misses 0

proc line {text} {
  puts $::report $text
  puts $text
}

line "Clock duty cycle, mode $mode, corner $corner"
line "constraints: [file tail $env(DUTY_SDC)]"
line "parasitics: $parasitics"
line "high: half period + early fall - late rise latency; low: half period + early rise - late fall latency"
line ""
line [format "%-5s %-10s %6s %10s %8s  %-48s %8s  %s" "" clock pins "period" "high %" "worst high" "low %" "worst low"]

foreach clock $measured_clocks {
  if {![dict exists $worst $clock,pins]} {
    if {$clock in [dict get $expected_clocks $mode]} {
      incr misses
      line [format "%-5s %-10s reaches no register clock pin" MISS $clock]
    } else {
      line [format "%-5s %-10s reaches no register clock pin in $mode" "" $clock]
    }
    continue
  }
  set period [dict get $worst $clock,period]
  lassign [dict get $worst $clock,high] high high_pin
  lassign [dict get $worst $clock,low] low low_pin
  set high_share [expr {$high / $period}]
  set low_share  [expr {$low / $period}]
  set verdict ok
  if {$high_share < $min_share || $low_share < $min_share} {
    set verdict MISS
    incr misses
  }
  line [format "%-5s %-10s %6d %10.1f %8.2f  %-48s %8.2f  %s" $verdict $clock [dict get $worst $clock,pins] $period \
    [expr {100.0 * $high_share}] $high_pin [expr {100.0 * $low_share}] $low_pin]
}

foreach text [lrange $unreadable 0 9] {
  line "MISS  arrivals not read: $text"
}
if {[llength $unreadable] > 0} {
  incr misses
  line "MISS  [llength $unreadable] clock pins could not be read"
}

line ""
line "limit: [format %.0f [expr {100.0 * $min_share}]]% of the period for the shortest high and low phase"
if {$misses > 0} {
  line "clock duty $mode $corner: FAIL ($misses misses)"
  close $report
  exit 1
}
line "clock duty $mode $corner: PASS"
close $report
