# ==============================================================================
# readback_constraints.tcl   Resolved constraints read on the hand-off views
# ==============================================================================

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Session without the sign-off installation
# ------------------------------------------------------------------------------

set helper $env(READBACK_HELPER)
foreach {name value} [array get env] {
  if {$name ne "READBACK_HELPER" && [string first $helper $value] >= 0} {
    stop "the environment names $helper in $name"
  }
}
foreach folder $auto_path {
  if {[string first $helper $folder] >= 0} {
    stop "the package path holds $folder"
  }
}

set name [file tail $env(READBACK_SDC)]
set handle [open $env(READBACK_SDC)]
set text [read $handle]
close $handle

if {[string first $helper $text] >= 0} {
  stop "$name names $helper"
}
if {[regexp -line {^\s*source\M} $text]} {
  stop "$name sources another file"
}

# ------------------------------------------------------------------------------
# Netlist and parasitics of one corner
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $env(READBACK_NETLIST)
link_design $env(TOP)

# Every message of the reading counts, because an unmatched name is only a
# warning and leaves its constraint out. The command is passed as a whole
# list and caught inside, because some timers run the captured body in a
# scope of their own and return its error as a plain result.
set command [list read_sdc $env(READBACK_SDC)]
if {[with_output_to_variable messages [list catch $command ::read_error]]} {
  stop "$name: $::read_error"
}
puts -nonewline $messages

set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
foreach line $problems {
  puts "FAIL  $name: $line"
}
if {[llength $problems]} {
  exit 1
}

foreach procedure {at_mean_arrival mean_clock_arrival} {
  if {[info commands $procedure] ne ""} {
    stop "$procedure is defined in the session"
  }
}

set command [list read_spef $env(READBACK_SPEF)]
if {[with_output_to_variable messages [list catch $command ::read_error]]} {
  stop "[file tail $env(READBACK_SPEF)]: $::read_error"
}
puts -nonewline $messages

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ok    $name read with [file tail $env(READBACK_NETLIST)] and [file tail $env(READBACK_SPEF)]"
