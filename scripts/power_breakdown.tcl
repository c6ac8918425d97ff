# ==============================================================================
# power_breakdown.tcl        Register clock-pin power and netlist tables
# ==============================================================================

set signoff $env(POWER_SIGNOFF)
set out     $env(POWER_OUT)

foreach name {parasitics/TT.spef power/ports.sdc power/mode.sdc activity/activity.tcl} {
  if {![file readable $signoff/$name]} {
    error "$signoff/$name is missing"
  }
}

# ------------------------------------------------------------------------------
# Layout, parasitics and workload activity at TT
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
read_def $env(POWER_DEF)
read_spef $signoff/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# The activity file sets each pin through two setters of the sign-off timer,
# which this tool lacks, with densities per second. Both are given here on
# set_power_activity, which counts per nanosecond under the units above.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $signoff/activity/activity.tcl

set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Register power with the workload activity
# ------------------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend registers $cell
  }
}
if {[llength $registers] == 0} {
  error "no registers in [file tail $env(POWER_DEF)]"
}

set workload [dict create]
foreach cell $registers {
  dict set workload [plain [get_full_name $cell]] [sta::instance_power $cell $scene]
}

# ------------------------------------------------------------------------------
# Register power with data pins and outputs held still
# ------------------------------------------------------------------------------

# Every register pin but the clock keeps its duty and stops toggling, so
# what is left of a register's internal and switching power is the part
# that its clock pin draws.
# The duties are all read before the first change, because each change
# makes the next read of an activity propagate the whole design again.
set duties {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output} && ![get_property $pin is_register_clock]} {
      lappend duties $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set held [expr {[llength $duties] / 2}]

set still [dict create]
foreach cell $registers {
  dict set still [plain [get_full_name $cell]] [sta::instance_power $cell $scene]
}

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------

# A cell is a clock cell when one of its outputs carries a clock in the
# functional constraints that sign-off wrote for its power run.
set clock_tree_built 1
read_sdc $signoff/power/mode.sdc
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_cells [plain [get_full_name [get_cells -of_objects $pin]]] 1
  }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

set cells [open $out/cells.tsv w]
set pins  [open $out/pins.tsv w]
puts $cells "# written by scripts/power_breakdown.tcl from [file tail $env(POWER_DEF)]"
puts $cells [join {instance master kind workload_internal_w workload_switching_w still_internal_w still_switching_w} \t]
puts $pins  "# written by scripts/power_breakdown.tcl from [file tail $env(POWER_DEF)]"
puts $pins  [join {instance pin direction clock net} \t]

set listed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock [expr {[$mterm getSigType] eq "CLOCK" || [$iterm isClocked]}]
    lappend signals [list [$mterm getName] [string tolower [$mterm getIoType]] $clock [plain [[$iterm getNet] getName]]]
  }
  if {[llength $signals] == 0} {
    continue
  }
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock
  } elseif {[dict exists $workload $name]} {
    set kind register
  } else {
    set kind logic
  }
  set powers {- - - -}
  if {$kind eq "register"} {
    lassign [dict get $workload $name] internal switching
    lassign [dict get $still $name] still_internal still_switching
    set powers [list $internal $switching $still_internal $still_switching]
  }
  puts $cells [join [list $name [$master getName] $kind {*}$powers] \t]
  foreach signal $signals {
    puts $pins [join [list $name {*}$signal] \t]
  }
  incr listed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  puts $pins [join [list <port> [plain [$bterm getName]] [string tolower [$bterm getIoType]] 0 \
                      [plain [[$bterm getNet] getName]]] \t]
}
close $cells
close $pins

puts [format "power_breakdown: %d cells, %d registers, %d register pins held still, %d clock cells" \
  $listed [llength $registers] $held [dict size $clock_cells]]
