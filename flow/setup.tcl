# ==============================================================================
# setup.tcl                  Libraries, stage files and shared checks
# ==============================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $env(LAYOUT_DIR)
set report_dir $env(REPORT_DIR)
set top        $env(TOP)

source [file join $flow_dir settings.tcl]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# Stages from the clock tree on set multi_corner before sourcing this file
# and are timed at the slow and the fast corner together.
if {[info exists multi_corner] && $multi_corner} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib $env(LIB_FILES_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $env(LIB_FILES) {
    read_liberty $lib
  }
}
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Stage files
# ------------------------------------------------------------------------------

proc stage_file {stage {suffix odb}} {
  return [file join $::layout_dir $stage.$suffix]
}

proc load_stage {stage} {
  read_db [stage_file $stage]
}

proc save_stage {stage} {
  write_db [stage_file $stage]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Reads an SDC and stops the flow on any command that matched nothing, since
# the timer only warns and the constraint is then silently lost.
proc read_constraints {sdc {mode ""}} {
  sta::redirect_string_begin
  if {$mode eq ""} {
    set failed [catch {read_sdc $sdc} message]
  } else {
    set failed [catch {read_sdc -mode $mode $sdc} message]
  }
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set misses [regexp -all -line {(not found|does nothing)} $text]
  if {$misses > 0} {
    error "$misses constraints in $sdc match nothing"
  }
}

# Stops the flow on an unconstrained endpoint, a port without a delay or an
# unclocked register. A port or endpoint that only set_max_delay bounds, as
# an asynchronous input is, counts as constrained, as it does in sign-off.
# Ports that drive nothing yet, and pins that match an allowed pattern, are
# passed over, which serves the open scan inputs before the chains are
# stitched.
proc check_constraints {{allowed {}}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
  set text [sta::redirect_string_end]
  set faults 0
  set passed 0
  set spares 0
  set bounded 0
  set direction ""
  foreach line [split $text "\n"] {
    if {![string match "  *" $line]} {
      if {[string trim $line] ne ""} {
        puts $line
      }
      switch -glob $line {
        *set_input_delay*  { set direction -from }
        *set_output_delay* { set direction -to }
        *unconstrained*    { set direction -to }
        default            { set direction "" }
      }
      continue
    }
    set name [string trim $line]
    set match 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      set match 1
    }
    if {$match} {
      incr passed
      continue
    }
    # Spare flops have their clocks tied low until a change uses them.
    if {[string match "${::spare_prefix}_*/*" $name]} {
      incr spares
      continue
    }
    set objects {}
    if {$direction ne ""} {
      set objects [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    }
    if {[llength $objects] > 0} {
      sta::redirect_string_begin
      report_checks $direction $objects -path_delay max -format end
      set paths [sta::redirect_string_end]
      if {[regexp {\((MET|VIOLATED)\)} $paths]} {
        incr bounded
        continue
      }
    }
    puts "  $name"
    incr faults
  }
  if {$faults > 0} {
    error "timing setup is incomplete at $faults pins or ports"
  }
  puts "constraints: every endpoint and port is constrained ($bounded by a path delay alone, $passed open scan pins and $spares spare flop pins passed over)"
}

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------

# Reads the constraints of every mode and makes one scene per mode and
# corner. The SDC is read again after the clock tree, with clock_tree_built
# set, so that port delays follow the tree. Parasitics read by name before
# this call serve every scene, since the timer applies a SPEF only to the
# scenes that name it.
proc read_modes {{parasitics ""}} {
  global env timing_modes timing_corners
  foreach {mode sdc} $timing_modes {
    read_constraints $sdc $mode
  }
  set wires {}
  if {$parasitics ne ""} {
    set wires [list -spef $parasitics]
  }
  foreach {mode sdc} $timing_modes {
    foreach corner $timing_corners {
      define_scene ${mode}_$corner -mode $mode -liberty $env(LIB_FILES_[string toupper $corner]) {*}$wires
    }
  }

  # The port budgets find no clock arrival before the scenes exist, and
  # would count from the ideal edge. That left each scan input some 280 ps
  # of hold buffers that sign-off does not ask for, so once the tree is
  # built the constraints are read again.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {mode sdc} $timing_modes {
      read_constraints $sdc $mode
    }
  }
}

# The worst setup and hold slack of each scene, one line each
proc report_scenes {} {
  global timing_modes timing_corners
  foreach {mode sdc} $timing_modes {
    foreach corner $timing_corners {
      set line [format "%-12s" ${mode}_$corner]
      foreach side {max min} {
        sta::redirect_string_begin
        report_checks -path_delay $side -scenes ${mode}_$corner -format end -group_path_count 1
        set text [sta::redirect_string_end]
        set worst ""
        foreach {- slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        append line [format "  %s %10s" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      }
      puts $line
    }
  }
}

# Slow corner, on-chip variation and the platform's wire values
proc set_timing_context {} {
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_timing_derate -early [expr {1.0 - $::timing_derate}]
  set_timing_derate -late  [expr {1.0 + $::timing_derate}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A macro must be placed inside the core, on the manufacturing grid, and
# clear of every other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set placed {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend placed $name $box
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "macros: [expr {[llength $placed] / 2}] placed legally"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# dfi strip
# ------------------------------------------------------------------------------

# The placer keeps every cell that is not a member of the dfi strip out of
# it. The inverters and buffers between a DFI output register and its pin,
# the inverter behind the scan flop's QN among them, therefore join the
# strip. Left out, they stand west of the strip, which in the north half
# is behind SC0's macros, 56 um from their pins.
proc strip_output_cells {} {
  set block [ord::get_db_block]
  set strip [$block findRegion dfi_strip]
  if {$strip eq "NULL"} {
    error "the dfi strip is missing"
  }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set matched 0
    foreach pattern $::strip_output_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      if {[$driver getRegion] eq "NULL"} {
        $strip addInst $driver
        incr added
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "dfi strip: $added cells between output registers and their pins joined"
  return $added
}

# ------------------------------------------------------------------------------

# The scan master that replaces a flop, or nothing for a flop that stays
proc scan_twin {inst} {
  set name [$inst getName]
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set cell [[$inst getMaster] getName]
  foreach {plain scan} $::scan_twins {
    if {[string first $plain $cell] == 0} {
      set vt [string range $cell [string length $plain] end]
      return [[ord::get_db] findMaster $scan$vt]
    }
  }
  return ""
}

# Removes a net that nothing reads, with the cells that only drive it, and
# goes on backwards through their inputs (tie cells, port buffers).
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" &&
          [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spare cells are left alone by every later step: scan, repair, power
# recovery and the hold cell removal.
proc is_spare {inst} {
  return [string match "${::spare_prefix}_*" [$inst getName]]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance must sit on its net after a change of
# the netlist.
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# ------------------------------------------------------------------------------
# Clock controller places
# ------------------------------------------------------------------------------

# A controller planned "far" stands on its port's wire at the east end of
# the south edge's free run from the pin: one halo and this margin (um)
# short of the next macro on that edge. The x is in database units.
set controller_far_margin 4.0

proc far_along_south {block pin_x} {
  set core [$block getCoreArea]
  set dbu  [$block getDbUnitsPerMicron]
  set halo [expr {round($::macro_halo * $dbu)}]
  set end  [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - $halo <= [$core yMin] && [$box xMin] > $pin_x && [$box xMin] < $end} {
      set end [$box xMin]
    }
  }
  return [expr {$end - $halo - round($::controller_far_margin * $dbu)}]
}
