# ==============================================================================
# row_piece_untapped.awk     DEF with the taps of one row piece removed
# ==============================================================================

# Takes every tap out of the row piece ROW_1_2, the second piece of the
# bottom row in both slots (the square's is the channel of SC1's pair), and
# lowers the component count to match. Components are one to a line.
BEGIN {
  piece = "ROW_1_2"
  tap = "TAPCELL_ASAP7_75t_R"
}

$1 == "ROW" && $2 == piece {
  piece_x0 = $4
  piece_y = $5
  piece_x1 = $4 + $8 * $12
}

/^COMPONENTS / {
  in_components = 1
  count = $2
  next
}

in_components && /^END COMPONENTS/ {
  in_components = 0
  print "COMPONENTS " count - removed " ;"
  for (i = 1; i <= kept; i++) {
    print lines[i]
  }
}

in_components {
  if ($1 == "-" && $3 == tap) {
    for (i = 1; i <= NF; i++) {
      if ($i == "(") {
        if ($(i + 2) == piece_y && $(i + 1) >= piece_x0 && $(i + 1) < piece_x1) {
          removed++
          next
        }
        break
      }
    }
  }
  lines[++kept] = $0
  next
}

{
  print
}
