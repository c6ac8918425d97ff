# ==============================================================================
# spare_moved.awk            Moves a spare inverter, unfixes a spare NOR
# ==============================================================================

# The first spare inverter goes one site east, and the first spare NOR
# becomes PLACED.
/^ *- spare_[^ ]*_inv[0-9]+ / && !moved {
  match($0, /\( [0-9]+ /)
  x = substr($0, RSTART + 2, RLENGTH - 3)
  $0 = substr($0, 1, RSTART + 1) (x + 54) substr($0, RSTART + RLENGTH - 1)
  moved = 1
}
/^ *- spare_[^ ]*_nor[0-9]+ / && !placed {
  sub(/\+ FIXED/, "+ PLACED")
  placed = 1
}
{ print }
