# ==============================================================================
# static_inputs.sdc -- LUGGER-WDP resets and static test pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through its synchronizer,
# or drives the domain directly in test mode. The bound is one period of the
# reset's own domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# Asynchronous pin, so hold is not checked.
set_false_path -hold -from [get_ports core_rst_n]

# Bounded to one dfi_clk period.
set_max_delay $dfi_period -ignore_clock_latency -from [get_ports dfi_rst_n]

# Asynchronous pin, so hold is not checked.
set_false_path -hold -from [get_ports dfi_rst_n]

# Bounded to one cfg_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]

# Asynchronous pin, so hold is not checked.
set_false_path -hold -from [get_ports cfg_rst_n]

# ------------------------------------------------------------------------------
# Capture enables
# ------------------------------------------------------------------------------

# test_occ_core and test_occ_dfi are set before capture and enter the clock
# controllers through synchronizers. Each is bounded to one period of the
# controller's clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports test_occ_core]

# Static pin, so hold is not checked.
set_false_path -hold -from [get_ports test_occ_core]

# Bounded to one dfi_clk period.
set_max_delay $dfi_period -ignore_clock_latency -from [get_ports test_occ_dfi]

# Static pin, so hold is not checked.
set_false_path -hold -from [get_ports test_occ_dfi]
