# ==============================================================================
# register_port.sdc -- LUGGER-WDP register port delays
# ==============================================================================

set register_inputs   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs  [get_ports {reg_ack reg_rdata[*]}]
set register_arrival  [at_mean_arrival cfg_clk]

set_input_delay  {*}$register_arrival -max 2000 $register_inputs
set_input_delay  {*}$register_arrival -min 0    $register_inputs
set_output_delay {*}$register_arrival -max 2000 $register_outputs
set_output_delay {*}$register_arrival -min 0    $register_outputs
