# ==============================================================================
# pin_off_plan.awk           DEF with one pin a track off its plan
# ==============================================================================

# Moves dfi0_wrdata[12] one M4 track (48 nm) north in the PINS section.
/^PINS / {
  in_pins = 1
}
/^END PINS/ {
  in_pins = 0
}
in_pins && $1 == "-" {
  moved = ($2 == "dfi0_wrdata[12]")
}
in_pins && moved && /(PLACED|FIXED) \(/ {
  for (i = 1; i <= NF; i++) {
    if (($i == "PLACED" || $i == "FIXED") && $(i + 1) == "(") {
      $(i + 3) += 48
      moved = 0
      break
    }
  }
}
{
  print
}
