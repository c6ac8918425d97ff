# ==============================================================================
# clock_duty_split.tcl       Low phase shortfall split by stage and cause
# ==============================================================================

set mode   $env(SPLIT_MODE)
set corner $env(SPLIT_CORNER)

set split_clocks   {core_clk dfi_clk}
set register_count 4
set candidate_most 400
set tolerance      0.5

# Controller instances, from the clock section of the layout settings
source [file join [file dirname [info script]] .. flow settings.tcl]
set controllers [lmap entry $clock_controllers {lindex $entry 0}]

proc fail {message} {
  puts "clock duty split $::mode $::corner: FAIL, $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Layout, one corner
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(SPLIT_LIBS) {
  read_liberty $lib
}
read_def $env(SPLIT_DEF)

set clock_tree_built 1
read_sdc $env(SPLIT_SDC)
set_propagated_clock [all_clocks]

if {$env(SPLIT_SPEF) ne ""} {
  read_spef $env(SPLIT_SPEF)
  set parasitics "extracted, [file tail $env(SPLIT_SPEF)]"
} else {
  source [file join $env(PLATFORM_DIR) setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Registers by shortest low phase
# ------------------------------------------------------------------------------

# The low phase is read as the duty cycle check reads it: half a period plus
# the early rise latency less the late fall latency, modulo the period.
proc phase {from to period} {
  set phase [expr {fmod($to - $from, $period)}]
  if {$phase < 0} {
    set phase [expr {$phase + $period}]
  }
  return $phase
}

set ranked [dict create]
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  set names [lmap name $names {expr {$name in $split_clocks ? $name : [continue]}}]
  if {[llength $names] != 1} {
    continue
  }
  set clock  [lindex $names 0]
  set period [get_property [get_clocks $clock] period]
  set rise_early [get_property $pin arrival_min_rise]
  set fall_late  [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise_early] || ![string is double -strict $fall_late]} {
    fail "arrivals at [get_full_name $pin] not read"
  }
  set low [phase $fall_late $rise_early $period]
  dict lappend ranked $clock [list $low [get_full_name $pin]]
}

# ------------------------------------------------------------------------------
# Clock path of one arrival
# ------------------------------------------------------------------------------

proc path_pins {path} {
  return [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
}

# Pins from the clock port to a register pin, each with the edge and the
# arrival (ps) of the path that sets the register's arrival. At every pin the
# worst path of one edge must be the head of that same path, which fails
# where two branches meet.
proc arrival_path {pin_name edge min_max} {
  set vertex [lindex [[find_pin_or_port $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
  if {$path eq "NULL" || $path eq ""} {
    fail "no $min_max $edge path to $pin_name"
  }
  if {![regexp {([\^v])(min|max) (\S+) ([\^v])} [$path tag] - - - clock source_edge]} {
    fail "path tag '[$path tag]' at $pin_name not read"
  }
  set names [path_pins $path]
  set points {}
  for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    set head [lrange $names 0 $i]
    set found {}
    foreach point_edge {rise fall} {
      set point_vertex [lindex [[find_pin_or_port $name] vertices] end]
      set point_path [sta::vertex_worst_arrival_path_rf $point_vertex $point_edge $min_max]
      if {$point_path eq "NULL" || $point_path eq ""} {
        continue
      }
      if {![regexp {([\^v])(min|max) (\S+) ([\^v])} [$point_path tag] - - - point_clock point_source]} {
        continue
      }
      if {$point_clock eq $clock && $point_source eq $source_edge && [path_pins $point_path] eq $head} {
        lappend found [list $name $point_edge [sta::time_sta_ui [$point_path arrival]]]
      }
    }
    if {[llength $found] != 1} {
      fail "[llength $found] $min_max paths of $clock $source_edge at $name on the way to $pin_name"
    }
    lappend points [lindex $found 0]
  }
  return [list $clock $source_edge $points]
}

# ------------------------------------------------------------------------------
# Parts of one register's shortfall
# ------------------------------------------------------------------------------

proc find_pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {$pin eq ""} {
    fail "pin $name not found"
  }
  return $pin
}
proc cell_of {name} {
  set pin [find_pin_or_port $name]
  if {[get_ports -quiet $name] ne ""} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

# Group of a cell on the clock path: controller, gate or tree
proc cell_group {cell} {
  set name [get_full_name $cell]
  foreach controller $::controllers {
    if {[string match $controller.* $name]} {
      return controller
    }
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
    return gate
  }
  return tree
}

# Nominal delay from one pin to the next at one edge of the output, over the
# arcs that reach that edge: the largest for the late analysis and the
# smallest for the early one, as the timer takes them.
proc nominal {from to edge min_max} {
  set values {}
  foreach timing_edge [get_timing_edges -from [find_pin_or_port $from] -to [find_pin_or_port $to]] {
    foreach arc [$timing_edge timing_arcs] {
      if {[$arc to_edge_name] eq $edge} {
        lappend values [get_property $timing_edge delay_${min_max}_$edge]
        break
      }
    }
  }
  if {[llength $values] == 0} {
    fail "no $edge arc from $from to $to"
  }
  if {$min_max eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

# Each stage from one pin to the next takes the late fall arrival less the
# early rise arrival. That difference is split on the stage's nominal delays:
# derate, the late fall and early rise against their nominal values; rise and
# fall, the nominal late fall against the nominal late rise; analysis, the
# nominal late rise against the nominal early rise, which differ by slew and
# by the early and late loads.
proc split_register {pin_name period} {
  lassign [arrival_path $pin_name fall max] clock fall_source fall_points
  lassign [arrival_path $pin_name rise min] - rise_source rise_points
  lassign [arrival_path $pin_name rise max] - - rise_late_points
  set fall_names [lmap point $fall_points {lindex $point 0}]
  if {$fall_names ne [lmap point $rise_points {lindex $point 0}] ||
      $fall_names ne [lmap point $rise_late_points {lindex $point 0}]} {
    fail "the late fall and the early rise reach $pin_name by different paths"
  }

  # Source edges of the ideal waveform
  set source_time [dict create ^ 0.0 v [expr {$period / 2.0}]]
  set fall_start [expr {[lindex $fall_points 0 2] - [dict get $source_time $fall_source]}]
  set rise_start [expr {[lindex $rise_points 0 2] - [dict get $source_time $rise_source]}]
  if {abs($fall_start) > 0.001 || abs($rise_start) > 0.001} {
    fail [format "the clock port of %s has %.1f ps late fall and %.1f ps early rise latency" \
      $pin_name $fall_start $rise_start]
  }

  set stages {}
  set wire [dict create fall 0.0 rise 0.0 derate 0.0 edges 0.0 analysis 0.0]
  for {set i 1} {$i < [llength $fall_points]} {incr i} {
    lassign [lindex $fall_points [expr {$i - 1}]] from from_fall_edge from_fall
    lassign [lindex $fall_points $i] to fall_edge to_fall
    lassign [lindex $rise_points [expr {$i - 1}]] - - from_rise
    lassign [lindex $rise_points $i] - rise_edge to_rise
    set late_fall  [expr {$to_fall - $from_fall}]
    set early_rise [expr {$to_rise - $from_rise}]
    set nominal_fall       [nominal $from $to $fall_edge max]
    set nominal_rise_late  [nominal $from $to $rise_edge max]
    set nominal_rise_early [nominal $from $to $rise_edge min]
    set derate   [expr {($late_fall - $nominal_fall) + ($nominal_rise_early - $early_rise)}]
    set edges    [expr {$nominal_fall - $nominal_rise_late}]
    set analysis [expr {$nominal_rise_late - $nominal_rise_early}]

    set from_cell [cell_of $from]
    set to_cell   [cell_of $to]
    if {$from_cell eq ""} {
      # Port drive, with the driving cell of the constraints
      lappend stages [list port $from "driving cell" $late_fall $early_rise $derate $edges $analysis 0.0]
    } elseif {[get_full_name $from_cell] eq [get_full_name $to_cell]} {
      set master [get_property [get_lib_cells -of_objects $to_cell] name]
      if {$nominal_fall > 1.0 && $nominal_rise_early > 1.0} {
        lappend ::derates(late) [expr {$late_fall / $nominal_fall}]
        lappend ::derates(early) [expr {$early_rise / $nominal_rise_early}]
      }
      lappend stages [list [cell_group $to_cell] [get_full_name $to_cell] $master \
        [expr {$late_fall + [dict get $wire fall]}] [expr {$early_rise + [dict get $wire rise]}] $derate \
        [expr {$edges + [dict get $wire edges]}] [expr {$analysis + [dict get $wire analysis]}] \
        [dict get $wire derate]]
      set wire [dict create fall 0.0 rise 0.0 derate 0.0 edges 0.0 analysis 0.0]
    } else {
      # A wire is charged to the cell that it feeds.
      foreach {key value} [list fall $late_fall rise $early_rise derate $derate edges $edges analysis $analysis] {
        dict set wire $key [expr {[dict get $wire $key] + $value}]
      }
    }
  }
  if {[dict get $wire fall] != 0.0 || [dict get $wire rise] != 0.0} {
    lappend stages [list tree $pin_name "leaf net" [dict get $wire fall] [dict get $wire rise] 0.0 \
      [dict get $wire edges] [dict get $wire analysis] [dict get $wire derate]]
  }
  return [list $clock $stages]
}

# ------------------------------------------------------------------------------
# Registers of different branches
# ------------------------------------------------------------------------------

# A branch is named by the cell two stages above the register's clock pin,
# so that the registers picked do not share their last two tree cells. The
# worst register behind a functional clock gate is added where none of those
# picked is.
proc branch {pin_name} {
  set cells {}
  foreach point [lreverse [lindex [arrival_path $pin_name fall max] 2]] {
    set cell [cell_of [lindex $point 0]]
    if {$cell ne "" && [get_full_name $cell] ni $cells} {
      lappend cells [get_full_name $cell]
    }
  }
  return [lindex $cells 2]
}

proc behind_gate {pin_name} {
  foreach point [lindex [arrival_path $pin_name fall max] 2] {
    set cell [cell_of [lindex $point 0]]
    if {$cell ne "" && [cell_group $cell] eq "gate"} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $env(SPLIT_REPORT) w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "Clock duty split, mode $mode, corner $corner"
line "constraints: [file tail $env(SPLIT_SDC)]"
line "parasitics: $parasitics"
line "shortfall: half period less the shortest low phase, split by stage into derate (late fall and early rise"
line "against nominal), rise/fall (nominal late fall less nominal late rise), analysis (nominal late rise less"
line "nominal early rise) and the wire into each cell"

set summary {}
foreach clock $split_clocks {
  if {![dict exists $ranked $clock]} {
    fail "$clock reaches no register clock pin"
  }
  set period [get_property [get_clocks $clock] period]
  set candidates [lrange [lsort -real -index 0 [dict get $ranked $clock]] 0 [expr {$candidate_most - 1}]]

  set picked {}
  set branches {}
  set gated 0
  foreach candidate $candidates {
    lassign $candidate low name
    set key [branch $name]
    if {$key in $branches} {
      continue
    }
    if {[llength $picked] < $register_count} {
      lappend picked $candidate
      lappend branches $key
      set gated [expr {$gated || [behind_gate $name]}]
    } elseif {!$gated && [behind_gate $name]} {
      lappend picked $candidate
      break
    }
    if {[llength $picked] == $register_count && $gated} {
      break
    }
  }

  foreach candidate $picked {
    lassign $candidate low name
    set shortfall [expr {$period / 2.0 - $low}]
    lassign [split_register $name $period] - stages

    line ""
    line [format "%s  %s  low %.2f%%, shortfall %.2f ps" $clock $name [expr {100.0 * $low / $period}] $shortfall]
    line [format "  %-5s %-10s %-46s %-22s %8s %8s %7s %7s %7s %7s %7s" stage group cell master \
      "fall L" "rise E" derate wire "r/f" analys sum]
    set parts [dict create "cell derate" 0.0 "wire derate" 0.0 "rise/fall" 0.0 analysis 0.0 \
      "clock gates" 0.0 controller 0.0 port 0.0]
    set number 0
    foreach stage $stages {
      lassign $stage group cell master late_fall early_rise derate edges analysis wire_derate
      set sum [expr {$derate + $wire_derate + $edges + $analysis}]
      line [format "  %-5d %-10s %-46s %-22s %8.2f %8.2f %7.2f %7.2f %7.2f %7.2f %7.2f" [incr number] $group \
        $cell $master $late_fall $early_rise $derate $wire_derate $edges $analysis $sum]
      switch -- $group {
        controller {
          dict set parts controller [expr {[dict get $parts controller] + $derate + $edges + $analysis}]
          dict set parts "wire derate" [expr {[dict get $parts "wire derate"] + $wire_derate}]
        }
        gate {
          dict set parts "clock gates" [expr {[dict get $parts "clock gates"] + $derate + $edges + $analysis}]
          dict set parts "wire derate" [expr {[dict get $parts "wire derate"] + $wire_derate}]
        }
        port {
          dict set parts port [expr {[dict get $parts port] + $sum}]
        }
        default {
          dict set parts "cell derate" [expr {[dict get $parts "cell derate"] + $derate}]
          dict set parts "wire derate" [expr {[dict get $parts "wire derate"] + $wire_derate}]
          dict set parts "rise/fall" [expr {[dict get $parts "rise/fall"] + $edges}]
          dict set parts analysis [expr {[dict get $parts analysis] + $analysis}]
        }
      }
    }
    set total [tcl::mathop::+ {*}[dict values $parts]]
    if {abs($total - $shortfall) > $tolerance} {
      fail [format "parts of %s add up to %.2f ps against a shortfall of %.2f ps" $name $total $shortfall]
    }
    lappend summary [list $clock $name [expr {100.0 * $low / $period}] $shortfall $parts $total]
  }
}

# The derates seen on the cells show that each arrival was paired with the
# arc that set it.
set derates(late) [lsort -real $derates(late)]
set derates(early) [lsort -real $derates(early)]
line ""
line [format "derates seen on cells: late %.4f to %.4f, early %.4f to %.4f" [lindex $derates(late) 0] \
  [lindex $derates(late) end] [lindex $derates(early) 0] [lindex $derates(early) end]]

line ""
line "Summary by part (ps); cell derate, rise/fall and analysis count tree cells and the wires into them,"
line "clock gates and controller hold all of their own cells' parts"
set part_names {"cell derate" "wire derate" "rise/fall" analysis "clock gates" controller port}
line [format "%-8s %-48s %6s %7s %s %7s" clock register "low %" short \
  [join [lmap part $part_names {format %12s $part}] ""] sum]
foreach entry $summary {
  lassign $entry clock name share shortfall parts total
  line [format "%-8s %-48s %6.2f %7.2f %s %7.2f" $clock $name $share $shortfall \
    [join [lmap part $part_names {format %12.2f [dict get $parts $part]}] ""] $total]
}
line ""
line "clock duty split $mode $corner: parts add up within $tolerance ps for [llength $summary] registers"
close $report
