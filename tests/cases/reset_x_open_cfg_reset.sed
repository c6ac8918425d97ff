# ============================================================================
# reset_x_open_cfg_reset.sed Netlist copy with the cfg reset left open
# ============================================================================

# The cfg reset synchronizer's flops lose their reset pin connection, so the
# register port comes out of power-up without a reset.
/\\u_cfg_reset_sync\.stage_[12]/,/;/ s/\.RESETN([^)]*)/.RESETN()/
