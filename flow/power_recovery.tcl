# ==============================================================================
# power_recovery.tcl         Smaller and slower cells on paths with slack
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

load_stage 8_timing_repair
set ::clock_tree_built 1
read_modes
set_timing_context
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

puts "before recovery"
report_scenes

# ------------------------------------------------------------------------------
# Known risks
# ------------------------------------------------------------------------------

# Worst setup slack at the slow corner into the registers of a known risk
proc risk_slack {patterns} {
  set ends [find_timing_paths -to [get_pins $patterns] -path_delay max -scenes func_ss \
              -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no timed path ends at $patterns"
  }
  return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

proc report_risks {label} {
  foreach {risk patterns} $::known_risks {
    puts [format "risk %-7s %-16s %8s ps" $label $risk [risk_slack $patterns]]
  }
}

report_risks before

# The fan-in of each risk's registers keeps its cells, so that its margin
# stays as timing repair left it.
set held [dict create]
foreach {risk patterns} $known_risks {
  foreach cell [get_fanin -to [get_pins $patterns] -flat -only_cells] {
    dict set held [get_full_name $cell] 1
  }
}
puts "cells held for the known risks: [dict size $held]"

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

proc dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Output pin of a logic cell, or nothing for a cell that takes no part:
# registers, clock gates, hold cells, clock network cells and cells kept
# by dont_touch, such as the port buffers
proc output_pin {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]} {
    return ""
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} {
    return ""
  }
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return ""
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    return ""
  }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [sta::db_to_sta_pin $output]
}

# Cell family and size from a kit cell name, such as NAND2 and 1p5 from
# NAND2x1p5_ASAP7_75t_R
proc cell_family {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name - family]} {
    return ""
  }
  return $family
}

# The next smaller cell of the same family at the regular threshold voltage,
# or the same size at the regular voltage for a faster cell
proc smaller_cell {inst} {
  set name [[$inst getMaster] getName]
  set family [cell_family $name]
  if {$family eq ""} {
    return ""
  }
  if {![regexp {_R$} $name]} {
    regsub {_[A-Z]+$} $name _R regular
    if {[get_lib_cells -quiet */$regular] ne "" && ![dont_use $regular]} {
      return $regular
    }
  }
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set best ""
  set best_area 0.0
  foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_R] {
    set other_name [get_name $other]
    if {[cell_family $other_name] ne $family || [dont_use $other_name]} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area < $area && $other_area > $best_area} {
      set best $other_name
      set best_area $other_area
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

# Cells are changed in batches, from the path with the most slack down, and
# a change is taken back where the paths through the cell then keep less
# than the guard band.
set block [ord::get_db_block]
set changed 0
for {set pass 1} {$pass <= $recover_passes} {incr pass} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]] || [is_spare $inst]} {
      continue
    }
    set pin [output_pin $inst]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack < $recover_setup_margin} {
      continue
    }
    set target [smaller_cell $inst]
    if {$target ne ""} {
      lappend candidates [list $inst $pin $slack $target]
    }
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]

  set kept 0
  set taken_back 0
  for {set first 0} {$first < [llength $candidates]} {incr first $recover_batch} {
    set batch [lrange $candidates $first [expr {$first + $recover_batch - 1}]]
    set original [dict create]
    foreach candidate $batch {
      lassign $candidate inst pin slack target
      dict set original [$inst getName] [[$inst getMaster] getName]
      replace_cell [$inst getName] $target
    }
    foreach candidate $batch {
      lassign $candidate inst pin slack target
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $recover_setup_margin} {
        replace_cell [$inst getName] [dict get $original [$inst getName]]
        incr taken_back
      } else {
        incr kept
      }
    }
  }
  puts [format "recovery pass %d: %d candidates, %d changed, %d taken back" $pass \
    [llength $candidates] $kept $taken_back]
  incr changed $kept
  if {$kept == 0} {
    break
  }
}
puts "cells changed: $changed"
report_risks after

# Slower cells can shorten a neighbouring path's early arrival only a little,
# but hold is repaired again before the cells are legalized.
repair_timing -hold -hold_margin $hold_margin
strip_output_cells

detailed_placement
check_placement
check_macros
connect_supplies

estimate_parasitics -placement
puts "after recovery"
report_scenes

save_stage 8_power_recovery
