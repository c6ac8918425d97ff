# ==============================================================================
# spare_islands.tcl          Rows, keep-outs and builder of spare islands
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Free row space
# ------------------------------------------------------------------------------

# Row pieces by their y, each with its span and orientation. Rows are cut
# around the macros and their halos, so an island on a row is clear of both.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_ys    [lsort -integer [dict keys $rows]]
set row_pitch [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

# Spans taken in each row: taps, islands and other fixed cells, and each
# new island once it is placed
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# The row piece at y that holds the span, or nothing
proc row_piece {y x0 x1} {
  global rows taken
  if {![dict exists $rows $y]} {
    return ""
  }
  set found ""
  foreach piece [dict get $rows $y] {
    lassign $piece left right
    if {$x0 >= $left && $x1 <= $right} {
      set found $piece
    }
  }
  if {$found eq "" || ![dict exists $taken $y]} {
    return $found
  }
  foreach span [dict get $taken $y] {
    lassign $span left right
    if {$x0 < $right && $x1 > $left} {
      return ""
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Island plan
# ------------------------------------------------------------------------------

# Cells of an island, row by row, from a list of kind, master and count:
# the width of the widest row, then the rows, each with its width and its
# cells {kind index master}. A kind that the list names twice numbers on.
proc island_layout {plan} {
  global spare_row_width spare_tie_low spare_tie_high
  set cells {}
  set numbers [dict create]
  foreach {kind master count} $plan {
    for {set index 0} {$index < $count} {incr index} {
      dict incr numbers $kind
      lappend cells [list $kind [expr {[dict get $numbers $kind] - 1}] $master]
    }
  }
  lappend cells [list tielo "" $spare_tie_low] [list tiehi "" $spare_tie_high]

  set rows {}
  set line {}
  set line_width 0
  foreach cell $cells {
    set width [[[ord::get_db] findMaster [lindex $cell 2]] getWidth]
    if {$line_width + $width > [to_dbu $spare_row_width] && [llength $line] > 0} {
      lappend rows [list $line_width $line]
      set line {}
      set line_width 0
    }
    lappend line $cell
    incr line_width $width
  }
  lappend rows [list $line_width $line]
  set width 0
  foreach row $rows {
    set width [expr {max($width, [lindex $row 0])}]
  }
  puts [format "island: %d cells in %d rows, %.2f um wide" [llength $cells] [llength $rows] [um $width]]
  return [list $width $rows]
}

set plain_island   [island_layout $spare_island]
set ingress_island [island_layout [concat $spare_island $spare_ingress_extra]]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

proc pin_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The trunk's path and the clock pins. The trunk starts at the
# core clock controller, which stands beside its pin, east of any macro
# that shades the pin, or at the far end of the edge's free run.
lassign [pin_centre $spare_trunk_pin] trunk_x -
set halo [to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$trunk_x >= [$box xMin] - $halo && $trunk_x <= [$box xMax] + $halo && [$box yMin] - $halo <= [$core yMin]} {
      set trunk_x [expr {[$box xMax] + $halo}]
    }
  }
}
set trunk_entry [lsearch -inline -index 1 $clock_controllers $spare_trunk_pin]
if {[lindex $trunk_entry 3] eq "far"} {
  set trunk_x [far_along_south $block $trunk_x]
}
puts [format "trunk kept clear at x %.2f um and y %.2f um" [um $trunk_x] [um [expr {([$core yMin] + [$core yMax]) / 2}]]]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set clearance [to_dbu $spare_trunk_clearance]
# Islands placed after global placement stand by their registers and keep
# clear of the clock pins alone: the trunk is built later and its buffers
# are legalized around them.
set keep_trunk_clear 1

proc clear_of_clocks {x0 y0 x1 y1} {
  global trunk_x middle_x middle_y clearance core spare_clock_pins keep_trunk_clear
  if {$keep_trunk_clear && $x1 > $trunk_x - $clearance && $x0 < $trunk_x + $clearance && $y0 < $middle_y + $clearance} {
    return 0
  }
  if {$keep_trunk_clear && $y1 > $middle_y - $clearance && $y0 < $middle_y + $clearance &&
      $x1 > min($trunk_x, $middle_x) - $clearance && $x0 < max($trunk_x, $middle_x) + $clearance} {
    return 0
  }
  foreach pin $spare_clock_pins {
    lassign [pin_centre $pin] x y
    if {$x1 > $x - 2 * $clearance && $x0 < $x + 2 * $clearance && $y1 > $y - 2 * $clearance && $y0 < $y + 2 * $clearance} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The nearest origin to a site where every row of the island finds free
# space, searched outwards row by row and site by site, or nothing
proc find_origin {site_x site_y layout} {
  global row_ys row_pitch spare_search
  lassign $layout island_width island_rows
  set reach [to_dbu $spare_search]
  set height [expr {[llength $island_rows] * $row_pitch}]
  set best ""
  set best_distance 1e18
  foreach y $row_ys {
    set dy [expr {abs($y + $height / 2 - $site_y)}]
    if {$dy > $reach || $dy >= $best_distance} {
      continue
    }
    foreach piece [dict get $::rows $y] {
      lassign $piece left right orient step
      set x [expr {$site_x - $island_width / 2}]
      set x [expr {$left + $step * round(($x - $left) / double($step))}]
      for {set shift 0} {$shift <= $reach} {incr shift $step} {
        foreach x_try [list [expr {$x - $shift}] [expr {$x + $shift}]] {
          set distance [expr {$dy + $shift}]
          if {$distance >= $best_distance} {
            continue
          }
          if {![clear_of_clocks $x_try $y [expr {$x_try + $island_width}] [expr {$y + $height}]]} {
            continue
          }
          set fits 1
          set line 0
          foreach island_row $island_rows {
            set row_y [expr {$y + $line * $row_pitch}]
            if {[row_piece $row_y $x_try [expr {$x_try + [lindex $island_row 0]}]] eq ""} {
              set fits 0
              break
            }
            incr line
          }
          if {$fits} {
            set best [list $x_try $y]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

proc cell_orient {y x} {
  foreach piece [dict get $::rows $y] {
    lassign $piece left right orient
    if {$x >= $left && $x < $right} {
      return $orient
    }
  }
  error "no row at [um $x] [um $y]"
}

# Creates one island at its origin and ties its inputs
proc build_island {name x y layout} {
  global block row_pitch spare_tied_high
  set island_rows [lindex $layout 1]
  set made [dict create]
  set line 0
  foreach island_row $island_rows {
    set row_y [expr {$y + $line * $row_pitch}]
    set cell_x $x
    foreach cell [lindex $island_row 1] {
      lassign $cell kind index master_name
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind$index]
      $inst setOrient [cell_orient $row_y $cell_x]
      $inst setLocation $cell_x $row_y
      # FIRM is written as FIXED in DEF
      $inst setPlacementStatus FIRM
      dict set made $kind$index $inst
      dict lappend ::taken $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      incr cell_x [$master getWidth]
    }
    incr line
  }

  set low  [odb::dbNet_create $block ${name}_tie_low]
  set high [odb::dbNet_create $block ${name}_tie_high]
  [[dict get $made tielo] findITerm L] connect $low
  [[dict get $made tiehi] findITerm H] connect $high
  dict for {label inst} $made {
    if {[string match tie* $label]} {
      continue
    }
    regexp {^[a-z]+} $label kind
    set net [expr {$kind in $spare_tied_high ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return [dict size $made]
}

# Builds the island of each site, {region x y layout}, fixes the gates and
# reports what was placed
proc place_islands {sites} {
  global block spare_prefix
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [regexp {^[^_]+_([a-z]+)[0-9]+_tielo$} [$inst getName] - region]} {
      dict incr placed $region
    }
  }
  set dropped {}
  set cells 0
  foreach site $sites {
    lassign $site region x y layout
    set origin [find_origin $x $y $layout]
    if {$origin eq ""} {
      lappend dropped [format "%s at %.1f %.1f" $region [um $x] [um $y]]
      continue
    }
    dict incr placed $region
    set name [format "%s_%s%02d" $spare_prefix $region [expr {[dict get $placed $region] - 1}]]
    lassign $origin origin_x origin_y
    incr cells [build_island $name $origin_x $origin_y $layout]
    puts [format "  %-14s %7.2f %7.2f" $name [um $origin_x] [um $origin_y]]
  }

  # The gates stay as placed through every later repair. The flops are left
  # free until the clock trees are built, because the tree builder stops on a
  # flop that it may not touch.
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  connect_supplies

  puts "spare islands by region:"
  dict for {region count} $placed {
    puts [format "  %-6s %3d" $region $count]
  }
  puts [format "spare cells placed: %d, islands in all: %d" $cells [tcl::mathop::+ {*}[dict values $placed]]]
  puts "sites without room, left out: [llength $dropped]"
  foreach site $dropped {
    puts "  $site"
  }
}
