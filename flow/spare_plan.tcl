# ==============================================================================
# spare_plan.tcl             Spare cells each region must keep
# ==============================================================================

# The core's islands are counted in a grid of columns and rows from the
# south-west corner, named core_COLUMN_ROW.
set spare_grid            {2 3}

# Region pattern and the kinds of which each region with islands must keep
# one unused spare.
set spare_plan {
  *  {flop inv nand nor aoi oai xor mux buf}
}

# Farthest a register may lie from the middle of an island (um, Manhattan).
# Run R30 placed every register within 24.0 um.
set spare_reach           26.0
