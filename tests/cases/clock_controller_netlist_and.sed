# ============================================================================
# clock_controller_netlist_and.sed  dfi controller output drawn as an AND
# ============================================================================

# The two legs meet in an AND gate, so no pulse of either clock passes.
s/^\( *\)OR2x[0-9]*_ASAP7_75t_\([A-Z]*\) \\u_dfi_clock\.u_clock_or /\1AND2x4_ASAP7_75t_\2 \\u_dfi_clock.u_clock_or /
