# ==============================================================================
# pins_dfi1_north.tcl        Layout settings with a misplaced pin group
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# SC1's DFI pins on the north half of the east edge, beside SC0's
set index [lsearch -index 0 $pin_segments east_south]
set pin_segments [lreplace $pin_segments $index $index \
  {east_north right M4 up {dfi1_cs dfi1_address/7 dfi1_wrdata_en dfi1_wrdata/12}}]
