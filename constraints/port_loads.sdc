# ==============================================================================
# port_loads.sdc -- LUGGER-WDP port drivers and loads
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

set clock_ports [get_ports {core_clk dfi_clk cfg_clk shift_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_load         3                                  $clock_ports

# ------------------------------------------------------------------------------
# Controller streams and DFI
# ------------------------------------------------------------------------------

set stream_inputs [get_ports {sec_* meta_* cmd_*} -filter "direction == input"]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_load         $data_port_load                    [get_ports {sec_* meta_* cmd_*}]
set_load         $data_port_load                    [get_ports {dfi0_* dfi1_*}]

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_*} -filter "direction == input"]
set_load         5                                  [get_ports {reg_*}]

# ------------------------------------------------------------------------------
# Scan, test and reset pins
# ------------------------------------------------------------------------------

set test_inputs [get_ports {scan_en scan_in[*] test_mode test_occ_core test_occ_dfi core_rst_n dfi_rst_n cfg_rst_n}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load         5                                  $test_inputs
set_load         5                                  [get_ports {scan_out[*]}]
