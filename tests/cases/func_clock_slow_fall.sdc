# ==============================================================================
# func_clock_slow_fall.sdc   Functional constraints, one slow dfi tree cell
# ==============================================================================

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# The tree cell that drives the clock pin of the first sequencer 0 register
# by name falls in 300 ps, so the low phase at its registers shrinks by about
# a third of the dfi_clk period.
set slow_clock_pin [lindex [lsort [lmap pin [get_pins u_sequencer_0.*/CLK] {get_full_name $pin}]] 0]
set slow_output    [get_pins -of_objects [get_nets -of_objects [get_pins $slow_clock_pin]] -filter "direction == output"]
set slow_cell      [get_full_name [get_cells -of_objects $slow_output]]
set slow_input     [get_pins -of_objects [get_cells $slow_cell] -filter "direction == input"]
if {[llength $slow_input] > 1} {
  set slow_input [get_pins $slow_cell/CLK]
}
set_assigned_delay -cell -fall -from $slow_input -to $slow_output 300
