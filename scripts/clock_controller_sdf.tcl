# ==============================================================================
# clock_controller_sdf.tcl   Block SDF cut down to controller cuts
# ==============================================================================

# tclsh clock_controller_sdf.tcl SDF CUT PORT_MAP OUT [CUT PORT_MAP OUT ...]
#
# Each CUT is a module written by clock_controller_cells.tcl and PORT_MAP the
# one it was written with. OUT gets the delays of the cut's cells and of every
# wire between them, with the block ports renamed to the cut's ports.

proc fail {message} {
  puts "clock_controller_sdf: FAIL ($message)"
  exit 1
}

if {[llength $argv] < 4 || [llength $argv] % 3 != 1} {
  puts stderr "usage: clock_controller_sdf.tcl SDF CUT PORT_MAP OUT \[CUT PORT_MAP OUT ...\]"
  exit 2
}
set sdf  [lindex $argv 0]
set cuts [lrange $argv 1 end]

if {![file exists $sdf]} {
  fail "$sdf is missing"
}

# ------------------------------------------------------------------------------
# Cut instances
# ------------------------------------------------------------------------------

# SDF escapes the dots, brackets and dollars of flat names, so names are
# compared without their escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set owner   [dict create]
set expect  [dict create]
set renames [dict create]
set outputs {}
foreach {cut port_map out} $cuts {
  if {![file exists $cut]} {
    fail "$cut is missing"
  }
  set channel [open $cut]
  set text [read $channel]
  close $channel

  set module ""
  regexp {module\s+(\w+)} $text -> module
  foreach {-> cell name} [regexp -all -line -inline {^\s*(\w+)\s+(\\\S+|\w+)\s+\(\.} $text] {
    set name [plain $name]
    dict lappend owner $name $out
    if {![string match TIE* $cell]} {
      dict set expect $out $name 1
    }
  }
  dict set renames $out [dict create {*}$port_map]

  set channel [open $out w]
  dict set files $out $channel
  dict set modules $out $module
  dict set written $out [dict create]
  lappend outputs $out
}

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

proc pin_instance {pin} {
  if {[regexp {^(.*[^\\])/[^/]+$} $pin -> instance]} {
    return [plain $instance]
  }
  return ""
}

proc emit {outs text} {
  foreach out $outs {
    puts [dict get $::files $out] $text
  }
}

set channel [open $sdf]
set header 1
set block {}
set in_cell 0
while {[gets $channel line] >= 0} {
  if {$header} {
    if {$line eq " (CELL"} {
      set header 0
    } else {
      emit $outputs $line
      continue
    }
  }

  # Block ports that a cut stands in for get the cut's port names.
  if {[regexp {^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$} $line -> from to values]} {
    set to_instance [pin_instance $to]
    if {![dict exists $owner $to_instance]} {
      continue
    }
    set from_instance [pin_instance $from]
    foreach out [dict get $owner $to_instance] {
      if {$from_instance eq ""} {
        set port [regsub -all {\\} $from ""]
        if {![dict exists $renames $out $port]} {
          continue
        }
        puts [dict get $files $out] "    (INTERCONNECT [dict get $renames $out $port] $to $values"
      } elseif {[dict exists $owner $from_instance] && $out in [dict get $owner $from_instance]} {
        puts [dict get $files $out] $line
      }
    }
    continue
  }

  if {$line eq " (CELL"} {
    set block [list $line]
    set in_cell 1
    set instance ""
    continue
  }
  if {!$in_cell} {
    emit $outputs $line
    continue
  }

  # The block's own cell holds the wires and is kept in every cut, under the
  # cut's module name.
  if {[regexp {^\s*\(CELLTYPE "} $line] && [llength $block] == 1} {
    lappend block $line
    continue
  }
  if {[regexp {^\s*\(INSTANCE\s*(.*)\)$} $line -> instance]} {
    set instance [plain $instance]
    if {$instance eq ""} {
      foreach out $outputs {
        puts [dict get $files $out] [lindex $block 0]
        puts [dict get $files $out] "  (CELLTYPE \"[dict get $modules $out]\")"
        puts [dict get $files $out] $line
      }
      set in_cell 0
      continue
    }
    lappend block $line
    continue
  }
  lappend block $line
  if {$line eq " )"} {
    set in_cell 0
    if {[dict exists $owner $instance]} {
      foreach out [dict get $owner $instance] {
        puts [dict get $files $out] [join $block \n]
        dict set written $out $instance 1
      }
    }
  }
}
close $channel

# ------------------------------------------------------------------------------
# Every timed cell found
# ------------------------------------------------------------------------------

foreach out $outputs {
  close [dict get $files $out]
  set missing {}
  foreach name [dict keys [dict get $expect $out]] {
    if {![dict exists $written $out $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "$sdf has no delays for [llength $missing] cells of [file tail $out], such as [lindex $missing 0]"
  }
  puts "clock_controller_sdf: [dict size [dict get $written $out]] cells written to $out"
}
