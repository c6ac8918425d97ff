# ==============================================================================
# final.tcl                  Fill, checks and the final database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 10_hold_trim

filler_placement $filler_cells
check_placement
check_macros
connect_supplies

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage 11_final
write_def [file join $layout_dir $top.final.def]
write_verilog [file join $layout_dir $top.final.v]
