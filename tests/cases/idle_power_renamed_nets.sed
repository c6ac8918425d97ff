# ============================================================================
# idle_power_renamed_nets.sed Idle dump copy whose signals match no net
# ============================================================================

# Every signal of the dump takes a suffix, as a dump of another netlist's
# names would, so that no pin is annotated from it.
s/^\(\$var wire [0-9]* [^ ]* [^ ]*\)/\1_renamed/
