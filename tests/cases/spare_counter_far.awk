# ==============================================================================
# spare_counter_far.awk      Moves a counter register, renames an ingress AO22
# ==============================================================================

# The first TAG_MISMATCH_COUNT register goes 30 um east, and the second AO22
# of the ingress island given as island (core21 in the tall slot) is renamed
# as an AOI22 of the same island, in its component and on its nets.
#   awk -v island=core21 -f spare_counter_far.awk DEF > COPY
BEGIN {
  if (island == "") {
    print "no ingress island given" > "/dev/stderr"
    exit 1
  }
  from = "spare_" island "_mux1 "
  to = "spare_" island "_aoi9 "
}
/^ *- u_cmd_ingress\.mismatch_count/ && !moved {
  match($0, /\( [0-9]+ /)
  x = substr($0, RSTART + 2, RLENGTH - 3)
  $0 = substr($0, 1, RSTART + 1) (x + 30000) substr($0, RSTART + RLENGTH - 1)
  moved = 1
}
{
  renamed += gsub(from, to)
}
{ print }
END {
  if (island != "" && !renamed) {
    print from "not found" > "/dev/stderr"
    exit 1
  }
}
