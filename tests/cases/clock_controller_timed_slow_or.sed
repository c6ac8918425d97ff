# ============================================================================
# clock_controller_timed_slow_or.sed  dfi controller OR gate with a slow fall
# ============================================================================

# Both arcs of the OR gate fall in 150 ps, several times their own delay, so
# every pulse of the dfi controller leaves high for too long and low too
# briefly.
/(INSTANCE u_dfi_clock\\\.u_clock_or)/,/^ )$/ s/\(IOPATH [AB] Y ([^)]*)\) ([^)]*)/\1 (150.000::150.000)/
