# ==============================================================================
# core_ports.sdc -- LUGGER-WDP controller stream port delays
# ==============================================================================

set stream_inputs  [get_ports {sec_valid sec_index[*] sec_data[*] meta_valid meta_data[*] cmd_valid cmd_data[*]}]
set stream_outputs [get_ports {sec_ready meta_ready cmd_ready}]
set stream_arrival [at_mean_arrival core_clk]

set_input_delay  {*}$stream_arrival -max 450 $stream_inputs
set_input_delay  {*}$stream_arrival -min 0   $stream_inputs
set_output_delay {*}$stream_arrival -max 450 $stream_outputs
set_output_delay {*}$stream_arrival -min 0   $stream_outputs
