# ==============================================================================
# spare_report.tcl           Spare cells by region and kind, used and left
# ==============================================================================

source [file join [file dirname [info script]] .. flow eco_changes.tcl]
source $env(SPARE_PLAN)

set lines {}
set misses 0
proc miss {text} {
  lappend ::lines "MISS  $text"
  incr ::misses
}
proc pass {text} {
  lappend ::lines "ok    $text"
}

# ------------------------------------------------------------------------------
# Spares of the start
# ------------------------------------------------------------------------------

# The start is read as text, since the session holds one design.
set start_spares [dict create]
set handle [open $env(SPARE_START)]
set inside 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(spare_\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                          $line - name master status x y orient]} {
    dict set start_spares $name [list $master $x $y $orient]
  }
}
close $handle

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(SPARE_DEF)
set block [ord::get_db_block]

# DEF writes orientations by their DEF names.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}

# An island's region is the first word of its name (dfi, cmd, reg, core).
# The core's islands are further divided by a grid from the south-west, by
# the middle of the island.
set core [$block getCoreArea]
lassign $spare_grid columns rows
set island_boxes [dict create]
foreach inst [$block getInsts] {
  set parts [spare_parts [$inst getName]]
  if {$parts ne ""} {
    set box [$inst getBBox]
    dict lappend island_boxes [lindex $parts 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
proc island_middle {island} {
  set boxes [dict get $::island_boxes $island]
  set x0 [tcl::mathfunc::min {*}[lmap {a b c d} $boxes {set a}]]
  set y0 [tcl::mathfunc::min {*}[lmap {a b c d} $boxes {set b}]]
  set x1 [tcl::mathfunc::max {*}[lmap {a b c d} $boxes {set c}]]
  set y1 [tcl::mathfunc::max {*}[lmap {a b c d} $boxes {set d}]]
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc region_of {island} {
  global core columns rows
  regexp {^[a-z]+} $island region
  if {$region ne "core"} {
    return $region
  }
  lassign [island_middle $island] x y
  set column [expr {1 + min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
  set row [expr {1 + min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
  return core_${column}_$row
}

# A spare is used once an input leaves its island's ties or its output
# drives a load.
proc spare_used {inst island} {
  set ties {}
  foreach level {low high} {
    if {![catch {island_tie $island $level} net]} {
      lappend ties $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && $net ni $ties} {
      return 1
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Places and use
# ------------------------------------------------------------------------------

set counts [dict create]
set island_kinds [dict create]
set islands [dict create]
set seen [dict create]
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set parts [spare_parts $name]
  if {$parts eq ""} {
    continue
  }
  lassign $parts island kind
  incr spares
  dict set seen $name 1
  lassign [$inst getLocation] x y
  set orient [dict get $def_orient [$inst getOrient]]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_spares $name]} {
    miss "$name is not in the start"
  } elseif {[dict get $start_spares $name] ne [list $master $x $y $orient]} {
    miss "$name moved: {[dict get $start_spares $name]} in the start, {$master $x $y $orient} now"
  }
  if {![$inst isFixed]} {
    miss "$name is [$inst getPlacementStatus], not FIXED"
  }
  if {$kind in {tielo tiehi}} {
    continue
  }
  set region [region_of $island]
  dict set islands $island [list $region]
  dict incr counts "$region $kind placed"
  dict incr island_kinds "$island $kind"
  if {[spare_used $inst $island]} {
    dict incr counts "$region $kind used"
  }
}
dict for {name entry} $start_spares {
  if {![dict exists $seen $name]} {
    miss "$name of the start is missing"
  }
}
if {$spares == 0} {
  miss "the layout holds no spare cell"
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# Every region that holds an island must keep one unused spare of each kind
# that its plan names.
set regions {}
dict for {island entry} $islands {
  lappend regions [lindex $entry 0]
}
set regions [lsort -unique $regions]

set table {}
foreach region $regions {
  set kinds {}
  foreach key [dict keys $counts "$region *"] {
    lappend kinds [lindex $key 1]
  }
  set wanted {}
  foreach {pattern planned} $spare_plan {
    if {[string match $pattern $region]} {
      lappend wanted {*}$planned
    }
  }
  foreach kind [lsort -unique [concat $kinds $wanted]] {
    set placed [expr {[dict exists $counts "$region $kind placed"] ? [dict get $counts "$region $kind placed"] : 0}]
    set used [expr {[dict exists $counts "$region $kind used"] ? [dict get $counts "$region $kind used"] : 0}]
    set left [expr {$placed - $used}]
    lappend table [format "%-12s %-6s %6d %6d %6d" $region $kind $placed $used $left]
    if {$kind in $wanted && $left == 0} {
      miss "$region has no $kind left ($placed placed, $used used)"
    }
  }
}
if {$misses == 0} {
  pass "$spares spare cells in place and fixed, every region keeps each kind of its plan"
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Distance (Manhattan) from each register to the middle of the nearest
# island
set centres {}
foreach island [dict keys $island_boxes] {
  lappend centres {*}[island_middle $island]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set farthest 0
set farthest_name ""
set registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e18
  foreach {centre_x centre_y} $centres {
    set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
set farthest [expr {$farthest / double($dbu)}]
if {$registers == 0 || [llength $centres] == 0} {
  miss "no register or no island to measure the reach"
} elseif {$farthest > $spare_reach} {
  miss [format "%s lies %.1f um from the nearest island, over %.1f um" $farthest_name $farthest $spare_reach]
} else {
  pass [format "%d islands, every one of %d registers within %.1f um of one (farthest %s at %.1f um)" \
    [dict size $island_boxes] $registers $spare_reach $farthest_name $farthest]
}

# ------------------------------------------------------------------------------
# Counter and ingress islands
# ------------------------------------------------------------------------------

foreach {island pattern} $spare_counter_islands {
  if {![dict exists $island_boxes $island]} {
    miss "the counter group $pattern has no island $island"
    continue
  }
  lassign [island_middle $island] centre_x centre_y
  set farthest -1
  set farthest_name ""
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
  }
  set farthest [expr {$farthest / double($dbu)}]
  if {$farthest_name eq ""} {
    miss "no register matches the counter group $pattern"
  } elseif {$farthest > $spare_counter_reach} {
    miss [format "%s lies %.1f um from its counter island %s, over %.1f um" $farthest_name $farthest $island $spare_counter_reach]
  } else {
    pass [format "%s within %.1f um of %s (farthest %s at %.1f um)" $pattern $spare_counter_reach $island $farthest_name $farthest]
  }
}

foreach island $spare_ingress_islands {
  set short {}
  foreach {kind least} $spare_ingress_kinds {
    set held [expr {[dict exists $island_kinds "$island $kind"] ? [dict get $island_kinds "$island $kind"] : 0}]
    if {$held < $least} {
      lappend short "$held $kind"
    }
  }
  if {[llength $short] > 0} {
    miss "ingress island $island holds only [join $short {, }]"
  } else {
    pass "ingress island $island holds at least $spare_ingress_kinds"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set handle [open $env(SPARE_REPORT) w]
puts $handle [format "%-12s %-6s %6s %6s %6s" region kind placed used left]
foreach row $table {
  puts $handle $row
}
puts $handle ""
foreach line $lines {
  puts $handle $line
}
if {$misses > 0} {
  puts $handle "spare report: $misses misses"
} else {
  puts $handle "spare report: all spares in place"
}
close $handle
foreach line $lines {
  puts $line
}
if {$misses > 0} {
  puts "spare report: $misses misses"
  exit 1
}
puts "spare report: all spares in place"
exit 0
