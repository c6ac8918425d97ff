# ==============================================================================
# spare_cells.tcl            Spare cell islands for metal-only changes
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_power_grid
source [file join $flow_dir spare_islands.tcl]

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

# The dfi strip, from its region
set strip_box ""
foreach region [$block getRegions] {
  if {[$region getName] eq "dfi_strip"} {
    set strip_box [lindex [$region getBoundaries] 0]
  }
}
if {$strip_box eq ""} {
  error "the floorplan has no dfi_strip region"
}

set sites {}

# Beside each control interface, inward from the middle of its pins
set inset [to_dbu $spare_port_inset]
set port_sites [dict create]
foreach {group patterns} $spare_port_groups {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lassign [pin_centre [$bterm getName]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no pin matches the spare port group $group ($patterns)"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  dict set port_sites $group [list $x $y]
}

# Along the strip's middle
set strip_x [expr {([$strip_box xMin] + [$strip_box xMax]) / 2}]
set strip_pitch [to_dbu $spare_strip_pitch]
for {set y [expr {[$core yMin] + $strip_pitch / 2}]} {$y < [$core yMax]} {incr y $strip_pitch} {
  lappend sites [list dfi $strip_x $y $plain_island]
}

# A grid over the rest of the core. Grid sites near the command ingress get
# the larger island.
lassign [dict get $port_sites $spare_ingress_group] ingress_x ingress_y
set ingress_reach [to_dbu $spare_ingress_reach]
set pitch [to_dbu $spare_pitch]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$strip_box xMin]} {incr x $pitch} {
    if {abs($x - $ingress_x) + abs($y - $ingress_y) <= $ingress_reach} {
      lappend sites [list core $x $y $ingress_island]
    } else {
      lappend sites [list core $x $y $plain_island]
    }
  }
}

dict for {group site} $port_sites {
  lappend sites [list $group {*}$site $plain_island]
}

place_islands $sites

save_stage 3_spare_cells
