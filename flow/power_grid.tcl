# ==============================================================================
# power_grid.tcl             Rails, straps and macro connections
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_scan_swap
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are the M7 straps, which run over the whole core,
# macros included, where the parent grid lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $strap_plan {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# M5 straps cross each macro's M4 supply rails. M6 runs sparse over the
# macros and joins the M7 pins.
set m5 [lsearch -inline -index 0 $strap_plan M5]
set m6 [lsearch -inline -index 0 $strap_plan M6]

# The 64x28 macros are only 6 um tall, so the sparse M6 pitch left them on
# one distant strap and 37 mV of static drop. Their grid runs M6 at a pitch
# that puts at least two straps of each supply over every one of them, and
# M5 at a closer pitch still.
define_pdn_grid -name metadata_macros -voltage_domains CORE -macro -cells $small_macro -halo $macro_halo
add_pdn_stripe -grid metadata_macros -layer M5 -width [lindex $m5 1] -spacing [lindex $m5 2] \
  -pitch $small_macro_m5_pitch -offset [lindex $m5 4]
add_pdn_stripe -grid metadata_macros -layer M6 -width $macro_m6_width -spacing [lindex $m6 2] \
  -pitch $small_macro_m6_pitch -offset [lindex $m6 4]
add_pdn_connect -grid metadata_macros -layers {M4 M5}
add_pdn_connect -grid metadata_macros -layers {M5 M6}
add_pdn_connect -grid metadata_macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width [lindex $m5 1] -spacing [lindex $m5 2] \
  -pitch $macro_m5_pitch -offset [lindex $m5 4]
add_pdn_stripe -grid macros -layer M6 -width $macro_m6_width -spacing [lindex $m6 2] \
  -pitch $macro_m6_pitch -offset [lindex $m6 4]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid
write_def [stage_file 3_power_grid def]
