# ==============================================================================
# clock_tree_report.tcl      Insertion delay, skew and SLVT share
# ==============================================================================

set mode   $env(CLOCK_MODE)
set corner $env(CLOCK_CORNER)
set spef   $env(CLOCK_SPEF)
source $env(CLOCK_LIMITS)

# ------------------------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $env(CLOCK_DEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints decide whether clock-path slew is measured at all, so every
# set_max_transition -clock_path is noted on its way to the timer.
set clock_slew_limit ""
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    foreach word $args {
      if {[string is double -strict $word]} {
        if {$::clock_slew_limit eq "" || $word < $::clock_slew_limit} {
          set ::clock_slew_limit $word
        }
        break
      }
    }
  }
  uplevel 1 [list timer_set_max_transition {*}$args]
}

set clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  source [file join $env(PLATFORM_DIR) setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Clock tree roots
# ------------------------------------------------------------------------------

# A register's tree is followed back through buffers, inverters and clock
# gates to the first other cell or port, which names the tree. Every net on
# the way is kept for the slew check.
set block      [ord::get_db_block]
set root_of    [dict create]
set clock_nets [dict create]

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc tree_root {net} {
  set path {}
  while {1} {
    set name [$net getName]
    if {[dict exists $::root_of $name]} {
      set root [dict get $::root_of $name]
      break
    }
    lappend path $name
    dict set ::clock_nets $name $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set root "undriven net $name"
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set inputs [signal_pins $master INPUT]
    if {[llength $inputs] == 1} {
      set next [$inst findITerm [lindex $inputs 0]]
    } elseif {[string match ICG* [$master getName]]} {
      set next [$inst findITerm CLK]
    } else {
      set root [$inst getName]
      break
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      set root "open input of [$inst getName]"
      break
    }
  }
  foreach name $path {
    dict set ::root_of $name $root
  }
  return $root
}

# ------------------------------------------------------------------------------
# Arrivals by clock and tree
# ------------------------------------------------------------------------------

set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set root [expr {$net eq "NULL" ? "open clock pin" : [tree_root $net]}]
  set arrival [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    dict lappend groups [list [get_name $clock] $root] [list $arrival [get_full_name $pin]]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report  [open $env(CLOCK_REPORT) w]
set misses  0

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

line "Clock trees, mode $mode, corner $corner"
line "parasitics: $parasitics"
line "insertion: latest late arrival at a register clock pin from the clock port, derates included"
line "skew: spread of the late arrivals within one tree"
line ""
line [format "%-5s %-10s %-28s %9s %10s %10s %10s %9s" "" clock tree registers "first (ps)" "mean (ps)" "last (ps)" "skew (ps)"]

set seen_clocks {}
set tree_means [dict create]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock root
  lappend seen_clocks $clock
  set arrivals [lsort -real -index 0 [dict get $groups $key]]
  set first [lindex $arrivals 0 0]
  set last  [lindex $arrivals end 0]
  set skew  [expr {$last - $first}]
  set mean  [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / double([llength $arrivals])}]
  if {[$block findBTerm $root] eq "NULL"} {
    dict lappend tree_means $clock $mean
  }
  set over  [expr {$skew > $skew_max_ps}]
  if {$clock in $insertion_clocks && $mode in $insertion_modes} {
    set over [expr {$over || $last > $insertion_max_ps}]
  }
  line [format "%-5s %-10s %-28s %9d %10.1f %10.1f %10.1f %9.1f" [verdict $over] $clock $root \
    [llength $arrivals] $first $mean $last $skew]
  if {$over} {
    line "      latest at [lindex $arrivals end 1], earliest at [lindex $arrivals 0 1]"
  }
}
line ""

# Where one clock reaches several trees below a controller or mux, as
# shift_clk does in shift, the spread of their means shows how well they
# are matched. It has no limit.
dict for {clock means} $tree_means {
  if {[llength $means] > 1} {
    set means [lsort -real $means]
    line [format "%-5s %-10s means of %d trees %.1f to %.1f ps, spread %.1f ps" "" $clock [llength $means] \
      [lindex $means 0] [lindex $means end] [expr {[lindex $means end] - [lindex $means 0]}]]
  }
}
line "limits: skew $skew_max_ps ps in every tree, insertion $insertion_max_ps ps on $insertion_clocks in $insertion_modes"

# A mode that times the core or dfi registers must find them.
if {$mode in $insertion_modes} {
  foreach clock $insertion_clocks {
    if {$clock ni $seen_clocks} {
      line "[verdict 1]  no register is clocked by $clock"
    }
  }
}
line ""

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Taps, fill and macros are not counted as cells.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  line "[verdict 1]  no standard cells in the layout"
} else {
  set share [expr {double($slvt) / $cells}]
  line [format "%-5s SLVT share %.2f%% (%d of %d cells), limit %.0f%%" [verdict [expr {$share > $slvt_max_share}]] \
    [expr {100.0 * $share}] $slvt $cells [expr {100.0 * $slvt_max_share}]]
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

if {$clock_slew_limit eq ""} {
  line "ok    clock-path slew not limited: the constraints set no set_max_transition -clock_path"
} else {
  set worst 0.0
  set worst_pin ""
  set pins 0
  set over 0
  dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      incr pins
      if {$slew > $clock_slew_limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  line [format "%-5s clock-path slew %.1f ps at %s, %d of %d pins over the limit of %s ps" \
    [verdict [expr {$over > 0}]] $worst $worst_pin $over $pins $clock_slew_limit]
}

line ""
if {$misses > 0} {
  line "clock trees $mode $corner: FAIL ($misses over)"
  close $report
  exit 1
}
line "clock trees $mode $corner: PASS"
close $report
