# ==============================================================================
# crossings.sdc -- LUGGER-WDP bounds between asynchronous clocks
# ==============================================================================

# Every crossing goes through a two-flop synchronizer or is held data whose
# enable comes from one. The bound is one period of the faster clock, so the
# bits of a Gray pointer land within one receiving cycle of each other and
# held data settles before its qualifier leaves the synchronizer.

# ------------------------------------------------------------------------------
# Core and DFI clocks
# ------------------------------------------------------------------------------

# FIFO write pointers, FIFO words, core_up and the apply request and settings
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfi_clk]

# Asynchronous clocks, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfi_clk]

# FIFO read pointers, dfi_up and the apply acknowledge
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks dfi_clk] -to [get_clocks core_clk]

# Asynchronous clocks, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks dfi_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Core and register port clocks
# ------------------------------------------------------------------------------

# The register port runs on cfg_clk in functional mode and on shift_clk in
# capture, so both pairs are bounded alike.

# Status snapshot handshake and the configuration acknowledge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Asynchronous clocks, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Configuration handshake and the snapshot request
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Asynchronous clocks, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Status snapshot handshake in capture
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks shift_clk]

# Asynchronous clocks, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks shift_clk]

# Configuration handshake in capture
set_max_delay $core_period -ignore_clock_latency -from [get_clocks shift_clk] -to [get_clocks core_clk]

# Asynchronous clocks, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks shift_clk] -to [get_clocks core_clk]
