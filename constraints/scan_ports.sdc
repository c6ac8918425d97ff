# ==============================================================================
# scan_ports.sdc -- LUGGER-WDP scan chain port delays in shift
# ==============================================================================

set scan_arrival [at_mean_arrival shift_clk]

set_input_delay  {*}$scan_arrival -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_arrival -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0    [get_ports {scan_out[*]}]
