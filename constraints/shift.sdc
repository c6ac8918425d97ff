# ==============================================================================
# shift.sdc -- LUGGER-WDP scan shift mode constraints
# ==============================================================================

set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode is high in shift. The register port mux selects shift_clk and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# scan_en is high in shift. Both shift legs open and every scan flop takes
# its SI input.
set_case_analysis 1 [get_ports scan_en]

# The PLL leg of each controller is closed in shift because the synchronized
# test_mode is high and the capture window is cleared while the synchronized
# scan_en is high. The timer can't see that through the synchronizers.
set_case_analysis 0 [get_pins {u_core_clock.u_pll_gate.u_icg/ENA}]

# Closed in shift, as in the core clock controller.
set_case_analysis 0 [get_pins {u_dfi_clock.u_pll_gate.u_icg/ENA}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The stream and DFI ports take the default port load in shift.
set data_port_load 5
source [file join $constraints port_loads.sdc]

source /opt/signoff/sdc.tcl
source [file join $constraints scan_ports.sdc]

# The functional ports are held still or ignored through shift.
set idle_ports {sec_* meta_* cmd_* dfi0_* dfi1_* reg_*}
source [file join $constraints idle_ports.sdc]

# ------------------------------------------------------------------------------
# Crossings and asynchronous pins
# ------------------------------------------------------------------------------

source [file join $constraints crossings.sdc]
source [file join $constraints static_inputs.sdc]
