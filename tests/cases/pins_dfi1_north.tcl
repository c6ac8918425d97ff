# ==============================================================================
# pins_dfi1_north.tcl        Layout settings with a misplaced pin group
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# SC1's DFI pins on the north half of the east edge, beside SC0's
set pin_plan [lreplace $pin_plan 2 2 {right north {dfi1_*}}]
