# ==============================================================================
# region_density.tcl         Cell density by floorplan region
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(DENSITY_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc um2 {value} {
  return [expr {$value / double($::dbu) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Regions from the macros and the dfi strip
# ------------------------------------------------------------------------------

set strip [$block findRegion dfi_strip]
if {$strip eq "NULL"} {
  error "the layout has no dfi_strip region"
}
set strip_x [[lindex [$strip getBoundaries] 0] xMin]

set halo [expr {round($macro_halo * $dbu)}]
set macros {}
set west_x [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set west_x [expr {min($west_x, [$box xMin] - $halo)}]
  }
}

# A channel lies between two macros that share their rows, with no macro
# between them.
set channels {}
foreach a $macros {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $macros {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 <= $ax1 || $by0 != $ay0 || $by1 != $ay1} {
      continue
    }
    set nearest 1
    foreach c $macros {
      lassign $c cx0 cy0 cx1 cy1
      if {$cx0 >= $ax1 && $cx1 <= $bx0 && $cy0 < $ay1 && $cy1 > $ay0} {
        set nearest 0
      }
    }
    if {$nearest} {
      lappend channels [list $ax1 $ay0 $bx0 $ay1]
    }
  }
}

proc region_of {x y} {
  global strip_x west_x channels
  if {$x >= $strip_x} {
    return "dfi strip"
  }
  if {$x < $west_x} {
    return "west region"
  }
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return [expr {$y0 + $y1 > [$::core yMin] + [$::core yMax] ? "channel north" : "channel south"}]
    }
  }
  return "band"
}

# ------------------------------------------------------------------------------
# Row and cell area
# ------------------------------------------------------------------------------

# Rows are cut around the macros and their halos, so the row area of a
# region is the room that its cells can take. Rows are counted site by site
# in steps of one site, by the middle of each step.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [$row getSpacing]
  set height [expr {[$box yMax] - [$box yMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    dict incr rows [region_of [expr {$x + $step / 2}] $y] [expr {$step * $height}]
  }
}

set cells [dict create]
set fixed [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match TAPCELL* [$master getName]] || [$inst isFixed]} {
    dict incr fixed $region $area
  } else {
    dict incr cells $region $area
    dict incr counts $region
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $env(DENSITY_REPORT) w]
puts $report [format "Region densities, %s" [file tail $env(DENSITY_DEF)]]
puts $report "density = placed cells / (rows - taps and fixed cells)"
puts $report ""
puts $report [format "%-12s %10s %10s %10s %8s %9s" region "rows um2" "fixed um2" "cells um2" cells density]
foreach region [lsort [dict keys $rows]] {
  set row_area  [um2 [dict get $rows $region]]
  set fix_area  [expr {[dict exists $fixed $region] ? [um2 [dict get $fixed $region]] : 0.0}]
  set cell_area [expr {[dict exists $cells $region] ? [um2 [dict get $cells $region]] : 0.0}]
  set count     [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
  puts $report [format "%-12s %10.1f %10.1f %10.1f %8d %8.1f%%" $region $row_area $fix_area $cell_area $count \
    [expr {100.0 * $cell_area / ($row_area - $fix_area)}]]
}
close $report
puts [read [open $env(DENSITY_REPORT)]]
