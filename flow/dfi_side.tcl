# ==============================================================================
# dfi_side.tcl               DFI output columns and the dfi reset line
# ==============================================================================

# Cells from a port up to its register: the port buffer, then buffers and
# inverters, then the register, which must be the last.
proc output_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$bterm getName]: no driver on [$net getName]"
    }
    lappend chain $driver
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $chain
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      error "[$bterm getName]: [$driver getName] ([$master getName]) stands between the register and the pin"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Each DFI output's register, inverter and port buffer stand in one row, the
# row nearest the pin, abutted against the east end of the row. The pins lie
# 0.528 um apart and the rows 0.27 um, so every pin has a row of its own.
proc place_output_column {} {
  global strip_output_ports dfi_output_cells
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set core  [$block getCoreArea]

  # Rows by their middle, and the west end of the fixed cells at the east end
  # of each row (the taps)
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$core xMax] - 4000} {
      lappend fixed $cell
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] != [$core xMax]} {
      continue
    }
    set east [$box xMax]
    foreach cell $fixed {
      if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        set east [expr {min($east, [$cell xMin])}]
      }
    }
    lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] $row $east]
  }

  set taken [dict create]
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set matched 0
    foreach pattern $strip_output_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set chain [output_chain $bterm]
    if {[llength $chain] != 3} {
      error "[$bterm getName]: expected port buffer, inverter and register, found [llength $chain] cells"
    }
    lassign $chain buffer inverter register
    foreach {inst kind} [list $buffer buffer $inverter inverter $register register] {
      if {![regexp [dict get {buffer ^BUF inverter ^INV register ^SDFH} $kind] [[$inst getMaster] getName]]} {
        error "[$bterm getName]: [$inst getName] is no $kind"
      }
      set master [$db findMaster [dict get $dfi_output_cells $kind]]
      if {$master eq "NULL"} {
        error "no cell [dict get $dfi_output_cells $kind]"
      }
      $inst swapMaster $master
    }

    # Nearest free row to the pin
    set pin [$bterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach entry $rows {
      lassign $entry middle row east
      if {[dict exists $taken [$row getName]]} {
        continue
      }
      if {$best eq "" || abs($middle - $pin_y) < abs([lindex $best 0] - $pin_y)} {
        set best $entry
      }
    }
    if {$best eq ""} {
      error "no free row left for [$bterm getName]"
    }
    lassign $best middle row east
    dict set taken [$row getName] 1

    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x $east
    foreach inst [list $buffer $inverter $register] {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
    }
    incr placed
  }
  puts "dfi output columns: $placed ports, each register, inverter and port buffer at its pin"
  return $placed
}

# ------------------------------------------------------------------------------
# dfi reset line
# ------------------------------------------------------------------------------

# The test bypass of the dfi reset synchronizer stands beside the dfi_rst_n
# pin, and its output runs north and south along the strip on a line of
# buffers, each of which takes the loads in its stretch of the strip. The
# path from the pin to the farthest dfi register is bounded to one dfi_clk
# period. Repair later buffers each stretch's loads.
proc place_reset_line {} {
  global dfi_reset_gate dfi_reset_pin dfi_reset_line_buffer dfi_reset_line_pitch
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set strip  [[lindex [[$block findRegion dfi_strip] getBoundaries] 0] getBox]

  # The gate and its inverter beside the pin, inside the strip
  set pin [[$block findBTerm $dfi_reset_pin] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gate [$block findInst $dfi_reset_gate]
  if {$gate eq "NULL"} {
    error "no instance $dfi_reset_gate"
  }
  set x [expr {[$core xMax] - round(6.0 * $dbu)}]
  foreach inst [list $gate [$block findInst ${dfi_reset_gate}_inv]] {
    if {$inst eq "NULL"} {
      error "no inverter beside $dfi_reset_gate"
    }
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
    set x [expr {$x - [[$inst getMaster] getWidth] - round(0.5 * $dbu)}]
  }
  set reset_net [[$gate findITerm Y] getNet]

  # The buffers that synthesis and repair put on the net go first, so that
  # the line takes every load.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$reset_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads {}
      foreach load [$output getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads $load
        }
      }
      if {[llength [$output getBTerms]] > 0} {
        error "[$output getName] on the dfi reset net drives a port"
      }
      foreach load $loads {
        $load disconnect
        $load connect $reset_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }

  # Loads by side and stretch
  set pitch [expr {round($dfi_reset_line_pitch * $dbu)}]
  set north_span [expr {[$core yMax] - $pin_y}]
  set south_span [expr {$pin_y - [$core yMin]}]
  set stretches [dict create north [expr {max(1, int(ceil($north_span / double($pitch))))}] \
                             south [expr {max(1, int(ceil($south_span / double($pitch))))}]]
  set loads [dict create]
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$y >= $pin_y ? "north" : "south"}]
    set index [expr {min([dict get $stretches $side] - 1, int(abs($y - $pin_y) / $pitch))}]
    dict lappend loads $side,$index $iterm
  }

  # One buffer in the middle of each stretch, on the strip's middle line,
  # each fed by the one before it
  set master [[ord::get_db] findMaster $dfi_reset_line_buffer]
  set line_x [expr {([$strip xMin] + [$strip xMax]) / 2}]
  set strip_region [$block findRegion dfi_strip]
  set built 0
  foreach side {north south} {
    set sign [expr {$side eq "north" ? 1 : -1}]
    set feed $reset_net

    # The line ends at the farthest stretch that has loads.
    set last -1
    for {set index 0} {$index < [dict get $stretches $side]} {incr index} {
      if {[dict exists $loads $side,$index]} {
        set last $index
      }
    }
    for {set index 0} {$index <= $last} {incr index} {
      set name dfi_reset_line_${side}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name.reset]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set y [expr {$pin_y + $sign * round(($index + 0.5) * $pitch)}]
      set y [expr {max([$core yMin], min([$core yMax] - round(0.27 * $dbu), $y))}]
      $buffer setLocation $line_x $y
      $buffer setPlacementStatus PLACED
      $strip_region addInst $buffer
      if {[dict exists $loads $side,$index]} {
        foreach iterm [dict get $loads $side,$index] {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set_dont_touch $name
      puts [format "dfi reset line %-5s %d at %.1f um: %4d loads" $side $index [expr {$y / double($dbu)}] \
        [expr {[dict exists $loads $side,$index] ? [llength [dict get $loads $side,$index]] : 0}]]
      set feed $net
      incr built
    }
  }
  puts "dfi reset line: gate beside $dfi_reset_pin, $removed buffers taken off, $built line buffers"
}
