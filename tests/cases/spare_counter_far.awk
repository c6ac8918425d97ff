# ==============================================================================
# spare_counter_far.awk      Moves a counter register, renames an ingress AO22
# ==============================================================================

# The first TAG_MISMATCH_COUNT register goes 30 um east, and the second AO22
# of spare_core21 is renamed as an AOI22 of the same island, in its
# component and on its nets.
/^ *- u_cmd_ingress\.mismatch_count/ && !moved {
  match($0, /\( [0-9]+ /)
  x = substr($0, RSTART + 2, RLENGTH - 3)
  $0 = substr($0, 1, RSTART + 1) (x + 30000) substr($0, RSTART + RLENGTH - 1)
  moved = 1
}
{
  gsub(/spare_core21_mux1 /, "spare_core21_aoi9 ")
}
{ print }
