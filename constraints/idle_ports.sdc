# ==============================================================================
# idle_ports.sdc -- LUGGER-WDP ports that carry nothing in a mode
# ==============================================================================

# The mode file names its idle ports. Nothing samples them in that mode and
# the tester holds the inputs still, so they are bounded like static pins to
# leave no path unconstrained.
set idle_inputs  [get_ports $idle_ports -filter "direction == input"]
set idle_outputs [get_ports $idle_ports -filter "direction == output"]

# Static in this mode, bounded to half a shift_clk period.
set_max_delay 5000 -ignore_clock_latency -from $idle_inputs

# Static in this mode, so hold is not checked.
set_false_path -hold -from $idle_inputs

# Not sampled in this mode, bounded to half a shift_clk period.
set_max_delay 5000 -ignore_clock_latency -to $idle_outputs

# Not sampled in this mode, so hold is not checked.
set_false_path -hold -to $idle_outputs
