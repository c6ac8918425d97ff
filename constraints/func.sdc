# ==============================================================================
# func.sdc -- LUGGER-WDP functional mode constraints
# ==============================================================================

set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode is low in functional use. This closes both shift legs, selects
# cfg_clk at the register port mux and puts the reset synchronizers in line.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional use, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set data_port_load 3
source [file join $constraints port_loads.sdc]

source /opt/signoff/sdc.tcl
source [file join $constraints core_ports.sdc]
source [file join $constraints dfi_ports.sdc]
source [file join $constraints register_port.sdc]

# Scan chains outside shift
set idle_ports {scan_in[*] scan_out[*]}
source [file join $constraints idle_ports.sdc]

# ------------------------------------------------------------------------------
# Crossings and asynchronous pins
# ------------------------------------------------------------------------------

source [file join $constraints crossings.sdc]
source [file join $constraints static_inputs.sdc]
