# ==============================================================================
# pin_table.tcl              Pin groups of a layout as a table
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow pin_plan.tcl]

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(PIN_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# One row a plan item. Single ports that follow each other in a segment
# share a row.
set buses [pin_plan_buses $block]
set rows {}
foreach segment $pin_segments {
  lassign $segment name edge layer direction items
  set singles {}
  foreach item $items {
    set ports [pin_plan_ports $block $buses $item]
    if {[llength $ports] == 1 && $item eq [lindex $ports 0]} {
      lappend singles $item
      continue
    }
    if {[llength $singles] > 0} {
      lappend rows [list [join $singles ", "] $edge $singles "as listed"]
      set singles {}
    }
    if {[regexp {^(\w+)/([0-9]+)$} $item -> bus lanes]} {
      set phases [expr {[llength $ports] / $lanes}]
      set order "by lane, bit ${lanes}p + lane, p = 0 to [expr {$phases - 1}]"
      lappend rows [list "``$bus``" $edge $ports $order]
    } elseif {[regexp {^(\w+)\+(\w+)$} $item -> first second]} {
      lappend rows [list "``$first``, ``$second``" $edge $ports "bit n of each in turn"]
    } else {
      lappend rows [list "``$item``" $edge $ports "bit 0 first"]
    }
  }
  if {[llength $singles] > 0} {
    lappend rows [list [join $singles ", "] $edge $singles "as listed"]
  }
}

# ------------------------------------------------------------------------------
# Positions and wires
# ------------------------------------------------------------------------------

set edge_names {left West right East bottom South}
set table {}
set wires [dict create]
foreach row $rows {
  lassign $row label edge ports order
  set positions {}
  set layers {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "port $port is missing"
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "port $port has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    if {$edge eq "bottom"} {
      lappend positions [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    } else {
      lappend positions [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    lappend layers [[$box getTechLayer] getName]
    # Port nets by interface, the prefix of the port
    regexp {^([a-z]+[0-9]?)_} $port -> interface
    dict incr wires $interface 0
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict incr wires $interface [[$net getWire] getLength]
    }
  }

  # One pitch, or the spread of the steps
  set steps {}
  for {set index 1} {$index < [llength $positions]} {incr index} {
    lappend steps [format "%.3f" [expr {abs([lindex $positions $index] - [lindex $positions [expr {$index - 1}]])}]]
  }
  set steps [lsort -real -unique $steps]
  if {[llength $steps] == 0} {
    set pitch "--"
  } elseif {[llength $steps] == 1} {
    set pitch [lindex $steps 0]
  } else {
    set pitch "[lindex $steps 0] to [lindex $steps end]"
  }
  set layer [join [lsort -unique $layers] ", "]
  lappend table [list $label [dict get $edge_names $edge] $layer [llength $ports] \
    [format "%.3f" [lindex $positions 0]] [format "%.3f" [lindex $positions end]] $pitch $order]

}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set header {Group Edge Layer Pins First Last Pitch {Bit order}}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach line $table {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
proc table_line {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-*s" $width $cell]
  }
  return [string trimright [join $text " "]]
}
set rule {}
foreach width $widths {
  lappend rule [string repeat = $width]
}
set lines [list [join $rule " "] [table_line $widths $header] [join $rule " "]]
foreach line $table {
  lappend lines [table_line $widths $line]
}
lappend lines [join $rule " "]
puts [join $lines \n]

puts "port net wire length by interface"
dict for {interface length} $wires {
  puts [format "  %-8s %10.1f um" $interface [um $length]]
}

# The table replaces the lines between its slot's two markers in the
# document. Markers are matched as whole lines, because the tall slot's
# markers begin those of the other slots.
if {[info exists env(PIN_DOC)] && $env(PIN_DOC) ne ""} {
  set file [open $env(PIN_DOC)]
  set text [split [read $file] \n]
  close $file
  set suffix [expr {$slot eq "tall" ? "" : " ($slot)"}]
  set start ".. pin table start$suffix"
  set end   ".. pin table end$suffix"
  set first [lsearch -exact -all $text $start]
  set last  [lsearch -exact -all $text $end]
  if {[llength $first] != 1 || [llength $last] != 1 || $last < $first} {
    error "$env(PIN_DOC) needs one pair of the lines '$start' and '$end'"
  }
  set text [concat [lrange $text 0 $first] {{}} $lines {{}} [lrange $text $last end]]
  set file [open $env(PIN_DOC) w]
  puts -nonewline $file [join $text \n]
  close $file
  puts "table written to $env(PIN_DOC) between '$start' and '$end'"
}
