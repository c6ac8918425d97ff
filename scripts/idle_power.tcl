# ==============================================================================
# idle_power.tcl             Idle power of the final layout at TT
# ==============================================================================

set scope      idle_power_tb/dut
set min_share  0.99
set start_ps   [expr {$env(IDLE_START_NS) * 1000}]
set window_ps  [expr {$env(IDLE_WINDOW_NS) * 1000}]
set work       [file dirname $env(IDLE_RUN)]

# ------------------------------------------------------------------------------
# Layout at TT
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(IDLE_LIBS) {
  read_liberty $lib
}
read_def $env(IDLE_DEF)

# shift_clk is stopped in functional operation, so its clock is removed. The
# pins next to a clock port take the clock's activity, whatever the dump holds.
set clock_tree_built 1
read_sdc $env(IDLE_SDC)
delete_clock [get_clocks shift_clk]

read_spef $env(IDLE_SPEF)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The dump holds only the nets of the netlist's top level, so every pin takes
# the activity of its net.
read_vcd -scope $scope -nets -begin_time $start_ps -end_time [expr {$start_ps + $window_ps}] $env(IDLE_VCD)

set annotation_file [file join $work annotation.txt]
report_activity_annotation -report_unannotated > $annotation_file

set sources     [dict create]
set unannotated {}
set listing     0
set unparsed    {}
set stream [open $annotation_file]
while {[gets $stream text] >= 0} {
  if {[regexp {^Unannotated pins:} $text]} {
    set listing 1
  } elseif {$listing && [string trim $text] ne ""} {
    lappend unannotated [string trim $text]
  } elseif {[regexp {^(\S+)\s+(\d+)$} $text -> source count]} {
    dict set sources $source $count
  } elseif {[string trim $text] ne ""} {
    lappend unparsed $text
  }
}
close $stream

set pins 0
dict for {source count} $sources {
  incr pins $count
}
set from_dump [expr {[dict exists $sources vcd] ? [dict get $sources vcd] : 0}]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set power_file [file join $work power.txt]
report_power -digits 4 > $power_file
report_power -highest_power_instances 10 -digits 4 > [file join $work instances.txt]

set groups [dict create]
set stream [open $power_file]
while {[gets $stream text] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text \
         -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
close $stream

# ------------------------------------------------------------------------------
# Run summary
# ------------------------------------------------------------------------------

set run_lines {}
set toggles   [dict create]
set stream [open $env(IDLE_RUN)]
while {[gets $stream text] >= 0} {
  if {[regexp {^toggles (\S+) (\d+)$} $text -> clock count]} {
    dict set toggles $clock $count
  } else {
    lappend run_lines $text
  }
}
close $stream

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $env(IDLE_REPORT) w]
set misses 0

proc line {text} {
  puts $::report $text
  puts $text
}

proc verdict {over} {
  if {$over} {
    incr ::misses
    return MISS
  }
  return ok
}

proc milliwatts {watts} {
  return [format "%9.3f" [expr {$watts * 1e3}]]
}

line "Idle power at TT, written by scripts/idle_power.tcl"
line "layout:      $env(IDLE_DEF)"
line "parasitics:  $env(IDLE_SPEF)"
line "constraints: $env(IDLE_SDC), shift_clk removed"
line "activity:    $env(IDLE_VCD), scope $scope, $env(IDLE_START_NS) to [expr {$env(IDLE_START_NS) + $env(IDLE_WINDOW_NS)}] ns"
set cell_libs  [lsearch -all -inline -glob $env(IDLE_LIBS) */asap7sc7p5t_*]
set macro_libs [lsearch -all -inline -not -glob $env(IDLE_LIBS) */asap7sc7p5t_*]
set other_libs [lsearch -all -inline -not -glob $cell_libs *_TT_*]
line "libraries:   [llength $cell_libs] cell files at TT, macros [join [lmap lib $macro_libs {file tail $lib}] {, }]"
line [format "%-5s cell libraries of another corner: %d" [verdict [expr {[llength $other_libs] > 0}]] [llength $other_libs]]
foreach lib $other_libs {
  line "      $lib"
}
line ""

# Run
foreach text $run_lines {
  line "run: $text"
}
line ""

# Clock ports in the dump against their constraints
line [format "%-5s %-10s %11s %9s %9s" "" clock "period (ns)" expected toggles]
foreach clock {core_clk dfi_clk cfg_clk shift_clk} {
  set count [expr {[dict exists $toggles $clock] ? [dict get $toggles $clock] : -1}]
  if {$clock eq "shift_clk"} {
    set period    "stopped"
    set expected  0
  } else {
    set period_ps [get_property [get_clocks $clock] period]
    set period    [format "%.4f" [expr {$period_ps / 1000.0}]]
    set expected  [expr {round(2.0 * $window_ps / $period_ps)}]
  }
  line [format "%-5s %-10s %11s %9d %9d" [verdict [expr {abs($count - $expected) > 2}]] $clock $period $expected $count]
}
line ""

# Annotation
set share [expr {$pins > 0 ? double($from_dump) / $pins : 0.0}]
line [format "%-5s pins annotated from the dump: %d of %d (%.2f%%), at least %.0f%% needed" \
  [verdict [expr {$share < $min_share}]] $from_dump $pins [expr {100.0 * $share}] [expr {100.0 * $min_share}]]
dict for {source count} $sources {
  line [format "      %-12s %7d" $source $count]
}
foreach pin [lrange $unannotated 0 19] {
  line "      unannotated: $pin"
}
if {[llength $unannotated] > 20} {
  line "      ... [expr {[llength $unannotated] - 20}] more in $annotation_file"
}
line [format "%-5s lines of the annotation report not read: %d" [verdict [expr {[llength $unparsed] > 0}]] [llength $unparsed]]
foreach text $unparsed {
  line "      $text"
}
line ""

# Power by group
line [format "%-5s %-14s %9s %9s %9s %9s %7s" "" group "internal" "switching" "leakage" "total" "share"]
line [format "%-5s %-14s %9s %9s %9s %9s %7s" "" "" "(mW)" "(mW)" "(mW)" "(mW)" ""]
set total_watts [expr {[dict exists $groups Total] ? [lindex [dict get $groups Total] 3] : 0.0}]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    line [format "%-5s %-14s missing from the power report" [verdict 1] [string tolower $group]]
    continue
  }
  lassign [dict get $groups $group] internal switching leakage total
  set percent [expr {$total_watts > 0 ? 100.0 * $total / $total_watts : 0.0}]
  line [format "%-5s %-14s %s %s %s %s %6.1f%%" "" [string tolower $group] \
    [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] $percent]
}
if {[dict exists $groups Total]} {
  lassign [dict get $groups Total] internal switching leakage total
  line ""
  line [format "idle power %.3f mW, of which leakage %.3f mW" [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
}
line ""

# The macros' Liberty is the kit's abstract SRAM view, with one typical
# corner and a clock pin energy that does not depend on the enable.
line "macro figures rest on the kit's abstract SRAM views and are estimates"
line ""

line "highest instances (mW)"
set stream [open [file join $work instances.txt]]
while {[gets $stream text] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+(\S+)$} $text -> internal switching leakage total name]} {
    line "      [milliwatts $total]  $name"
  }
}
close $stream
line ""

if {$misses > 0} {
  line "idle power: FAIL ($misses misses)"
  close $report
  exit 1
}
line "idle power: PASS"
close $report
