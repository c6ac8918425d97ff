# ==============================================================================
# dfi_ports.sdc -- LUGGER-WDP DFI write port delays
# ==============================================================================

# The PHY samples on its own copy of dfi_clk at the pin, so these delays count
# from the clock pin and the insertion delay is part of the path.
set dfi_outputs [get_ports {dfi0_* dfi1_*}]

set_output_delay -clock dfi_clk -max 380 $dfi_outputs
set_output_delay -clock dfi_clk -min 0   $dfi_outputs
