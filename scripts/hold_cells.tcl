# ==============================================================================
# hold_cells.tcl             Hold repair cells by mode and tree
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set spef $env(HOLD_SPEF)

# ------------------------------------------------------------------------------
# Layout, libraries and modes
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib $env(LIB_FILES_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $env(HOLD_DEF)

# Each mode is read as timing repair read it, so the shift mode goes through
# the repair view, under which shift_clk reaches the flops behind the gates.
set clock_tree_built 1
foreach {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $timing_modes {
  foreach corner $timing_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $env(LIB_FILES_[string toupper $corner])
  }
}

if {$spef ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted, [file tail $spef]"
} else {
  source [file join $env(PLATFORM_DIR) setRC.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Port delays count from the mean clock arrival in their own mode, which
# the timer can give only once that mode has scenes and parasitics. The
# constraints are therefore read a second time.
foreach {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
}

# ------------------------------------------------------------------------------
# Clock tree of a register
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set tree_of [dict create]

proc single_input {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The tree is named by its root: the clock controller or mux where the trees
# part (u_core_clock gives core), or the clock port for registers hung on a
# port directly (core_clk gives core). The walk goes back through buffers,
# inverters and clock gates.
proc tree_name {net} {
  set start [$net getName]
  if {[dict exists $::tree_of $start]} {
    return [dict get $::tree_of $start]
  }
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      regsub {_clk$} $root {} name
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set name "undriven"
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set input  [single_input $master]
    if {$input eq "" && [string match ICG* [$master getName]]} {
      set input CLK
    }
    if {$input eq ""} {
      set root [$inst getName]
      if {![regexp {^u_([a-z0-9]+)_clock} $root - name]} {
        set name $root
      }
      break
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      set name "open"
      break
    }
  }
  dict set ::tree_of $start $name
  return $name
}

# Tree of a path's start or end: a port, or the clock pin of its register
proc pin_tree {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        return [tree_name [$iterm getNet]]
      }
    }
  }
  return unclocked
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Taps, fill and macros are not counted as placed cells.
set placed 0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr placed
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {$placed == 0} {
  error "no standard cells in [file tail $env(HOLD_DEF)]"
}

# Every hold cell must be a buffer, or the naming rule below has caught
# something else.
foreach inst $hold_cells {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
}

# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

# Worst hold slack through a hold cell in one mode, the delay that the hold
# cells on that path give in all and ahead of this cell, and the trees at
# its ends, or nothing for an untimed cell
proc worst_path {inst mode} {
  set name [$inst getName]
  set scenes {}
  foreach corner $::timing_corners {
    lappend scenes ${mode}_$corner
  }
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scenes -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set padding 0.0
  set ahead ""
  set last_pin ""
  set last_arrival 0.0
  foreach point [get_property $end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $pin_name - cell] && $last_pin eq "$cell/A"} {
      if {$cell eq $name} {
        set ahead $padding
      }
      set padding [expr {$padding + $arrival - $last_arrival}]
    }
    set last_pin $pin_name
    set last_arrival $arrival
  }
  if {$ahead eq ""} {
    error "the hold path through $name in $mode does not pass its pins"
  }
  return [list [get_property $end slack] $padding $ahead \
            [pin_tree [get_property $end startpoint]] [pin_tree [get_property $end endpoint]]]
}

set modes [dict keys $timing_modes]
set counts   [dict create]
set pairs    [dict create]
set mode_sets [dict create]
foreach inst $hold_cells {
  set needed {}
  set timed 0
  foreach mode $modes {
    set path [worst_path $inst $mode]
    if {$path eq ""} {
      continue
    }
    incr timed
    lassign $path slack padding ahead launch capture
    if {$ahead < $padding - $slack} {
      dict incr counts $mode
      dict incr pairs [list $mode $launch $capture]
      lappend needed $mode
    }
  }
  if {$timed == 0} {
    dict incr mode_sets "on no timed path"
  } elseif {[llength $needed] == 0} {
    dict incr mode_sets "in no mode"
  } else {
    dict incr mode_sets "in [join $needed {, }]"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $env(HOLD_REPORT) w]

proc line {text} {
  puts $::report $text
  puts $text
}

proc share {count} {
  return [format "%5.2f%%" [expr {100.0 * $count / $::placed}]]
}

set total [llength $hold_cells]
line "Hold repair cells, [file tail $env(HOLD_DEF)]"
line "parasitics: $parasitics"
line "hold cell: a buffer that hold repair named hold<N>"
line "attribution: the hold cells on the worst hold path through a cell in a mode, at either"
line "  corner, must give that path their delay less its slack to meet hold. Taken in path order,"
line "  a cell is needed in that mode when the cells ahead of it give less than that, and spare"
line "  otherwise. A cell can be needed in several modes. The path's launching and capturing"
line "  tree is the root of the clock tree of its start and end register (the clock controller"
line "  or mux where the trees part), or port."
line ""
line [format "%-34s %7s %9s" "" cells "of placed"]
line [format "%-34s %7d" "placed cells" $placed]
line [format "%-34s %7d %9s" "hold cells" $total [share $total]]
foreach mode $modes {
  set count [expr {[dict exists $counts $mode] ? [dict get $counts $mode] : 0}]
  line [format "%-34s %7d %9s" "  needed in $mode" $count [share $count]]
}
line ""
dict for {needed count} $mode_sets {
  line [format "%-34s %7d %9s" "  needed $needed" $count [share $count]]
}
line ""
line [format "%-9s %-8s %-8s %15s %9s" mode launch capture cells "of placed"]
foreach mode $modes {
  set rows {}
  dict for {key count} $pairs {
    lassign $key pair_mode launch capture
    if {$pair_mode eq $mode} {
      lappend rows [list $launch $capture $count]
    }
  }
  foreach row [lsort -integer -decreasing -index 2 $rows] {
    lassign $row launch capture count
    line [format "%-9s %-8s %-8s %15d %9s" $mode $launch $capture $count [share $count]]
  }
}
close $report
