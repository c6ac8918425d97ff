# ==============================================================================
# sram_1_0_unmirrored.tcl    Square slot settings with one macro turned away
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# SC1's west data macro unmirrored, its pins facing the west region and not
# the channel of its pair
set index [lsearch -exact -index 0 $macro_plan u_ingress.u_sram_1_0*]
if {$index < 0} {
  error "no macro plan entry u_ingress.u_sram_1_0*"
}
set macro_plan [lreplace $macro_plan $index $index {u_ingress.u_sram_1_0* data 1 R0}]
