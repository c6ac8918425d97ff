# ==============================================================================
# spare_plan.tcl             Spare cells each region must keep
# ==============================================================================

# The core's islands are counted in a grid of columns and rows from the
# south-west corner, named core_COLUMN_ROW, two columns by three rows in the
# tall slot and two by two in the square.
if {![info exists ::env(SLOT)]} {
  error "SLOT is not set (tall or square)"
}
set spare_grid [dict get {tall {2 3} square {2 2}} $::env(SLOT)]

# Region pattern and the kinds of which each region with islands must keep
# one unused spare.
set spare_plan {
  *  {flop inv nand nor aoi oai xor mux buf}
}

# Farthest a register may lie from the middle of an island (um, Manhattan).
# Run R30 placed every register within 24.0 um.
set spare_reach           26.0

# Each status counter group has an island of its own, and every register of
# the group lies within this distance (um, Manhattan) of that island's middle.
set spare_counter_islands {
  count00  u_cmd_ingress.mismatch_count*
  count01  u_cmd_ingress.poison_count*
  count02  u_cmd_ingress.refused_count*
  count03  u_cmd_ingress.lost_count*
}
set spare_counter_reach   12.0

# Grid islands beside the command ingress, and the least count of each kind
# that each of them holds. In the square the cmd site stands at the west
# edge, and two grid islands lie within the reach.
set spare_ingress_islands [dict get {tall {core18 core21 core22} square {core20 core26}} $::env(SLOT)]
set spare_ingress_kinds   {nor 3 mux 2}
