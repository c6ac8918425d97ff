# ==============================================================================
# global_place.tcl           Timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_spare_cells
read_constraints $env(FLOW_SDC)
check_constraints {*/SI}
set_timing_context
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Status counter islands
# ------------------------------------------------------------------------------

# One island at the middle of each counter group, fixed before the cells are
# legalized around it
source [file join $flow_dir spare_islands.tcl]
set keep_trunk_clear 0
set sites {}
foreach pattern $spare_counter_groups {
  set sum_x 0
  set sum_y 0
  set count 0
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sum_x $x
      incr sum_y $y
      lappend xs $x
      lappend ys $y
      incr count
    }
  }
  if {$count == 0} {
    error "no register matches the counter group $pattern"
  }
  puts [format "counter group %-32s %2d registers" $pattern $count]
  if {$spare_counter_site eq "middle"} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set site_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set site_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  } else {
    set site_x [expr {$sum_x / $count}]
    set site_y [expr {$sum_y / $count}]
  }
  lappend sites [list $spare_counter_region $site_x $site_y $plain_island]
}
place_islands $sites

check_macros
save_stage 4_global_place
