# ============================================================================
# scan_chain_cut.awk         Netlist copy with chain 5 cut at position 300
# ============================================================================

# Reads the chain file, then the netlist, and prints the netlist with the scan
# input of the flop at chain 5, position 300 tied low.
#   awk -f scan_chain_cut.awk CHAIN_FILE NETLIST > COPY

BEGIN {
  cut_chain    = 5
  cut_position = 300
}

FNR == NR {
  if ($1 == cut_chain && $2 == cut_position) {
    target = "\\" $4 " "
  }
  next
}

FNR == 1 && target == "" {
  print "no flop at chain " cut_chain ", position " cut_position > "/dev/stderr"
  exit 1
}

index($0, target) {
  inside = 1
}

inside && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
  inside = 0
  done = 1
}

{ print }

END {
  if (!done) {
    print "scan input of " target "not found" > "/dev/stderr"
    exit 1
  }
}
