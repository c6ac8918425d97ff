# ==============================================================================
# capture.sdc -- LUGGER-WDP at-speed capture mode constraints
# ==============================================================================

set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode is high in capture. The register port mux selects shift_clk and
# the reset synchronizers are bypassed. The PLL legs pass their two pulses
# under control of the capture window, whose enable is timed as data.
set_case_analysis 1 [get_ports test_mode]

# scan_en is low in capture. This closes both shift legs and every scan flop
# takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set data_port_load 3
source [file join $constraints port_loads.sdc]

source /opt/signoff/sdc.tcl
source [file join $constraints core_ports.sdc]
source [file join $constraints dfi_ports.sdc]

# The register port and the scan chains are held still through capture.
set idle_ports {reg_* scan_in[*] scan_out[*]}
source [file join $constraints idle_ports.sdc]

# ------------------------------------------------------------------------------
# Crossings and asynchronous pins
# ------------------------------------------------------------------------------

source [file join $constraints crossings.sdc]
source [file join $constraints static_inputs.sdc]
