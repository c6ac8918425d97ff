# ==============================================================================
# clock_probe_registers.tcl  Earliest and latest register below each controller
# ==============================================================================

set corner $env(PROBE_CORNER)

# ------------------------------------------------------------------------------
# Layout, one corner
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(PROBE_LIBS) {
  read_liberty $lib
}
read_def $env(PROBE_DEF)

set clock_tree_built 1
read_sdc $env(PROBE_SDC)
set_propagated_clock [all_clocks]

# The placed layout, which stands in while the later stages are built, has
# no extracted parasitics and is timed on the placement estimate.
if {$env(PROBE_SPEF) ne ""} {
  read_spef $env(PROBE_SPEF)
} else {
  source [file join $env(PLATFORM_DIR) setRC.tcl]
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Clock tree walk
# ------------------------------------------------------------------------------

# A net is followed up through buffers, inverters and clock gates to the
# first other cell or port. Each net on the way remembers where it ended.
set block  [ord::get_db_block]
set source [dict create]

proc tree_source {net} {
  set path {}
  while {1} {
    set name [$net getName]
    if {[dict exists $::source $name]} {
      set found [dict get $::source $name]
      break
    }
    lappend path $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set found ""
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set found  "[$inst getName]/[[$driver getMTerm] getName]"
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    if {[llength $inputs] == 1} {
      set next [$inst findITerm [lindex $inputs 0]]
    } elseif {[string match ICG* [$master getName]]} {
      set next [$inst findITerm CLK]
    } else {
      break
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      set found ""
      break
    }
  }
  foreach name $path {
    dict set ::source $name $found
  }
  return $found
}

# ------------------------------------------------------------------------------
# Registers below each controller output
# ------------------------------------------------------------------------------

# Only flops with a cell model take part, so the SRAM clock pins are left to
# the duty cycle check.
set outputs [dict create]
foreach name $env(PROBE_CONTROLLERS) {
  dict set outputs "u_${name}_clock.u_clock_or/Y" $name
}

set found [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set top [tree_source [$iterm getNet]]
  if {![dict exists $outputs $top]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "clock_probe_registers: FAIL (no arrival at [get_full_name $pin])"
    exit 1
  }
  dict lappend found [dict get $outputs $top] [list $arrival [get_full_name $pin]]
}

# ------------------------------------------------------------------------------
# Probe list
# ------------------------------------------------------------------------------

set channel [open $env(PROBE_FILE) w]
puts $channel "# controller, probe, register clock pin, late rise arrival (ps) in [file tail $env(PROBE_SDC)] at $corner"
foreach name $env(PROBE_CONTROLLERS) {
  if {![dict exists $found $name]} {
    puts "clock_probe_registers: FAIL (no register below u_${name}_clock)"
    exit 1
  }
  set arrivals [lsort -real -index 0 [dict get $found $name]]
  foreach probe {early late} entry [list [lindex $arrivals 0] [lindex $arrivals end]] {
    lassign $entry arrival pin
    puts $channel [list $name $probe $pin [format %.1f $arrival]]
    puts [format "clock_probe_registers: %-4s %-5s %8.1f ps  %s (%d registers)" $name $probe $arrival $pin \
      [llength $arrivals]]
  }
}
close $channel
