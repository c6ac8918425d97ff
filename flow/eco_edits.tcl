# ==============================================================================
# eco_edits.tcl              Edits and hold cells on the routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Edits on the routed database
# ------------------------------------------------------------------------------

# Terminals of every signal net, to find the nets that an edit touches
proc net_terms {} {
  set terms [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set terms [$net getName] [lsort $names]
  }
  return $terms
}

# Net terminals and placed cells by name, since an edit can remove cells
proc begin_edit {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  set ::edit_before [net_terms]
  set ::edit_placed $placed
  global_route -start_incremental
}

# Only the new and resized cells move into legal sites. A net is routed
# again where its terminals changed, or where one of its cells was resized
# or moved.
proc finish_edit {label} {
  set block [ord::get_db_block]
  set resized 0
  set locked {}
  dict for {name entry} $::edit_placed {
    lassign $entry master location
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  connect_supplies

  set touched [dict create]
  dict for {name terms} [net_terms] {
    if {![dict exists $::edit_before $name] || [dict get $::edit_before $name] ne $terms} {
      dict set touched $name 1
    }
  }
  dict for {name entry} $::edit_placed {
    lassign $entry master location
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: $resized cells resized, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [file join $::report_dir eco_drc.rpt] \
    -bottom_routing_layer [lindex $::route_layers 0] -top_routing_layer [lindex $::route_layers 1]
}

# ------------------------------------------------------------------------------
# Spare hold cells
# ------------------------------------------------------------------------------

proc hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Worst hold slack through a cell at one corner and the cell's delay on that
# path, or nothing where no timed path passes the cell
proc hold_through {inst corner} {
  set scenes {}
  foreach {mode sdc} $::timing_modes {
    lappend scenes ${mode}_$corner
  }
  set name [$inst getName]
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scenes \
              -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set input ""
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin eq "$name/Y" && $input ne ""} {
      return [list [get_property $end slack] [expr {[get_property $point arrival] - $input}]]
    }
  }
  error "the hold path through $name at $corner does not pass its pins"
}

# Hold cells that drive one another form a group. The cells chosen in one
# group in one round share the group's slack, since they may lie on one path.
proc hold_group {inst} {
  set name [$inst getName]
  while {[dict exists $::hold_parent $name]} {
    set name [dict get $::hold_parent $name]
  }
  return $name
}

# Takes out spare hold cells in rounds. A cell that the repair cannot take
# out, such as one that drives a port, is not chosen again.
proc remove_spare_hold_cells {label margin} {
  global hold_removal_rounds timing_corners hold_parent
  set block [ord::get_db_block]
  set removed_cells 0
  set kept_cells [dict create]
  for {set round 1} {$round <= $hold_removal_rounds} {incr round} {
    set cells {}
    foreach inst [hold_cells] {
      if {![dict exists $kept_cells [$inst getName]]} {
        lappend cells $inst
      }
    }
    set hold_parent [dict create]
    foreach inst $cells {
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [regexp {^hold[0-9]+$} [$driver getName]]} {
        set group [hold_group $driver]
        if {$group ne [hold_group $inst]} {
          dict set hold_parent [hold_group $inst] $group
        }
      }
    }

    set candidates {}
    foreach inst $cells {
      if {[get_property [get_pins [$inst getName]/Y] slack_min] < $margin} {
        continue
      }
      set spare ""
      set delays {}
      foreach corner $timing_corners {
        set through [hold_through $inst $corner]
        if {$through eq ""} {
          lappend delays 0.0 1e9
          continue
        }
        lassign $through slack delay
        lappend delays $delay $slack
        set left [expr {$slack - $delay - $margin}]
        if {$spare eq "" || $left < $spare} {
          set spare $left
        }
      }
      if {$spare eq "" || $spare >= 0} {
        lappend candidates [list $inst [expr {$spare eq "" ? 1e9 : $spare}] $delays]
      }
    }

    set chosen {}
    set spent [dict create]
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate inst spare delays
      set group [hold_group $inst]
      set fits 1
      set index 0
      foreach corner $timing_corners {
        lassign [lrange $delays [expr {2 * $index}] [expr {2 * $index + 1}]] delay slack
        set used [expr {[dict exists $spent $group $corner] ? [dict get $spent $group $corner] : 0.0}]
        if {$slack - $used - $delay < $margin} {
          set fits 0
        }
        incr index
      }
      if {!$fits} {
        continue
      }
      set index 0
      foreach corner $timing_corners {
        set delay [lindex $delays [expr {2 * $index}]]
        set used [expr {[dict exists $spent $group $corner] ? [dict get $spent $group $corner] : 0.0}]
        dict set spent $group $corner [expr {$used + $delay}]
        incr index
      }
      lappend chosen [$inst getName]
    }
    puts [format "hold cells, round %d: %d cells, %d spare by %.1f ps, %d removed" $round \
      [llength $cells] [llength $candidates] $margin [llength $chosen]]
    if {[llength $chosen] == 0} {
      break
    }
    set count [llength [hold_cells]]
    remove_buffers {*}$chosen
    foreach name $chosen {
      if {[$block findInst $name] ne "NULL"} {
        dict set kept_cells $name 1
      }
    }
    incr removed_cells [expr {$count - [llength [hold_cells]]}]
  }
  puts "$label: $removed_cells hold cells removed"
}
