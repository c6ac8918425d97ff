# ==============================================================================
# floorplan.tcl              Outline, macros, pins, rows and taps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $env(SYNTH_NETLIST)
link_design $top
read_constraints $env(FLOW_SDC)
check_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Area at the floorplan
# ------------------------------------------------------------------------------

# The flops are swapped for scan flops right after this stage, so the outline
# is sized for the scan netlist.
set cell_area   0.0
set scan_growth 0.0
set macro_area  0.0
set macros      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_w   [um [$site getWidth]]
set row_h    [um [$site getHeight]]
set tap_area [master_area [[ord::get_db] findMaster $tap_cell]]

# Taps depend on the outline, so the outline is found in two passes.
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set needed      [expr {$cell_area + $scan_growth + $macro_area + $tap_estimate}]
  set core_target [expr {$needed / $core_utilization}]
  set core_w      [expr {$site_w * round(sqrt($core_target / $core_aspect) / $site_w)}]
  set core_h      [expr {2 * $row_h * round($core_aspect * $core_w / (2 * $row_h))}]
  set rows        [expr {round($core_h / $row_h)}]
  set tap_estimate [expr {$rows * (ceil($core_w / $tap_distance) + 2) * $tap_area}]
}

puts "outline derivation"
puts [format "  standard cells       %10.1f um2" $cell_area]
puts [format "  scan flop growth     %10.1f um2" $scan_growth]
puts [format "  macros               %10.1f um2  (%d)" $macro_area [llength $macros]]
puts [format "  taps, estimated      %10.1f um2" $tap_estimate]
puts [format "  core at %.0f%%          %10.1f um2" [expr {100 * $core_utilization}] $core_target]
puts [format "  core                 %10.2f x %.2f um (aspect %.3f)" $core_w $core_h [expr {$core_h / $core_w}]]
lassign $core_frozen core_w core_h
puts [format "  core, frozen         %10.2f x %.2f um, utilization %.1f%%" $core_w $core_h \
  [expr {100 * $needed / ($core_w * $core_h)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w   [expr {$core_x1 + $core_margin}]
set die_h   [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $env(PLATFORM_DIR) openRoad make_tracks.tcl]

# ------------------------------------------------------------------------------
# dfi strip
# ------------------------------------------------------------------------------

# Every register on dfi_clk, the dfi clock controller's included
set dfi_registers {}
set dfi_area 0.0
foreach cell [all_registers -clock dfi_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  lappend dfi_registers $inst
  set twin [scan_twin $inst]
  set master [expr {$twin ne "" ? $twin : [$inst getMaster]}]
  set dfi_area [expr {$dfi_area + [master_area $master]}]
}

# The clock gates of those registers stay beside them. Left free, the
# placer can pull one across the macros (40 um west of the strip in one
# run), and its branch of the dfi tree then arrives 60 ps late.
set dfi_gates [dict create]
foreach inst $dfi_registers {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$clock_pin getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      dict set dfi_gates [$driver getName] $driver
    }
  }
}
foreach inst [dict values $dfi_gates] {
  set dfi_area [expr {$dfi_area + [master_area [$inst getMaster]]}]
}
if {$dfi_strip_width > 0.0} {
  set strip_w [expr {$site_w * round($dfi_strip_width / $site_w)}]
} else {
  set strip_w [expr {$dfi_logic_factor * $dfi_area / ($core_h * $core_utilization)}]
  set strip_w [expr {$site_w * ceil(max($strip_w, $dfi_strip_min_width) / $site_w)}]
}
set strip_x [expr {$core_x1 - $strip_w}]

puts "dfi strip"
puts [format "  registers            %10d" [llength $dfi_registers]]
puts [format "  clock gates          %10d" [dict size $dfi_gates]]
puts [format "  register area        %10.1f um2" $dfi_area]
if {$dfi_strip_width > 0.0} {
  puts [format "  width                %10.2f um (fixed by the slot)" $strip_w]
} else {
  puts [format "  width                %10.2f um (at least %.1f)" $strip_w $dfi_strip_min_width]
}

# The strip is a region for the dfi registers and their clock gates alone.
# Other cells may also be placed there, so that the logic between the
# registers follows them.
set strip [odb::dbRegion_create $block dfi_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip \
  [expr {round($strip_x * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
foreach inst [concat $dfi_registers [dict values $dfi_gates]] {
  $strip addInst $inst
}
strip_output_cells

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc plan_of {inst} {
  foreach entry $::macro_plan {
    if {[string match [lindex $entry 0] [$inst getName]]} {
      return $entry
    }
  }
  error "macro [$inst getName] has no entry in the macro plan"
}

# place_macro snaps the origin up to the placement grid, so a macro planned
# flush with the north core edge is stepped back down until it fits.
proc place_planned {inst x y orient} {
  global core_y1
  set step 0.048
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  while {[um [[$inst getBBox] yMax]] > $core_y1 + 1e-6} {
    set y [expr {$y - $step}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

set data_w 0.0
set data_h 0.0
set meta_w 0.0
set meta_h 0.0
set columns [dict create]
foreach inst $macros {
  lassign [plan_of $inst] pattern kind subchannel orient
  set master [$inst getMaster]
  set ${kind}_w [um [$master getWidth]]
  set ${kind}_h [um [$master getHeight]]
  dict lappend columns $kind.$subchannel [list [$inst getName] $inst $orient]
}

if {$macro_arrangement eq "columns"} {
  # SC0's data pair stands against the strip in the north half, pins west.
  set sc0_x [expr {$strip_x - $macro_halo - $data_w}]

  # SC1's pair stands one column further west in the south half, pins east.
  # The gap between the columns is a full row piece. It keeps the pins on both
  # sides reachable where the pairs share rows, and it carries the rails and
  # an M7 strap that join the north-west region to the south-east one, which
  # the two columns otherwise separate in the grid.
  set pair_h   [expr {2 * $data_h + $macro_halo}]
  set overlap  [expr {2 * $pair_h - $core_h > 0}]
  set data_gap [expr {$row_gap_min + 2 * $macro_halo}]
  set sc1_x    [expr {$sc0_x - $data_gap - $data_w}]

  # A row piece west of SC1 too short for a tap is closed by moving the pair
  # to the core edge. The west pins then stay north of it.
  if {$sc1_x - $core_x0 < $row_gap_min + 2 * $macro_halo} {
    set sc1_x $core_x0
  }
  puts [format "data columns: pairs share rows %s, SC1 at %.2f um, gap between columns %.2f um" \
    [expr {$overlap ? "yes" : "no"}] $sc1_x [expr {$sc0_x - $sc1_x - $data_w}]]

  # The metadata pairs sit beside their packers and face them. SC0's pair is
  # a full row piece west of its data column. SC1's pair stands against the
  # strip at the height of SC1's data pins, which leaves the south edge of the
  # south-east region free for pins.
  set meta_pair_h [expr {2 * $meta_h + $macro_halo}]
  set meta0_x [expr {$sc0_x - $row_gap_min - 2 * $macro_halo - $meta_w}]
  set meta1_x [expr {$strip_x - $macro_halo - $meta_w}]
  set meta1_y [expr {$core_y0 + ($pair_h - $meta_pair_h) / 2}]

  foreach key [lsort [dict keys $columns]] {
    set index 0
    foreach entry [lsort -index 0 [dict get $columns $key]] {
      lassign $entry name inst orient
      switch $key {
        data.0 { set x $sc0_x;   set y [expr {$core_y1 - ($index + 1) * $data_h - $index * $macro_halo}] }
        data.1 { set x $sc1_x;   set y [expr {$core_y0 + $index * ($data_h + $macro_halo)}] }
        meta.0 { set x $meta0_x; set y [expr {$core_y1 - ($index + 1) * $meta_h - $index * $macro_halo}] }
        meta.1 { set x $meta1_x; set y [expr {$meta1_y + $index * ($meta_h + $macro_halo)}] }
      }
      place_planned $inst $x $y $orient
      incr index
    }
  }
} elseif {$macro_arrangement eq "rows"} {
  # Each sub-channel's pair stands in one row against the strip, SC0's along
  # the north edge and SC1's along the south. The west macro is mirrored, so
  # both pin columns open onto one channel between them, which holds the
  # pair's write buffers, read registers and SRAM clock buffers.
  set east_x [expr {$strip_x - $macro_halo - $data_w}]
  set west_x [expr {$east_x - $macro_channel - $data_w}]
  puts [format "data rows: west macros at %.2f um, east macros at %.2f um, channel %.2f um" \
    $west_x $east_x $macro_channel]

  # The metadata pairs stand at the west end of the band between the data
  # rows, one halo from them, and face the packers in the band.
  foreach key [lsort [dict keys $columns]] {
    set index 0
    foreach entry [lsort -index 0 [dict get $columns $key]] {
      lassign $entry name inst orient
      switch $key {
        data.0 { set x [expr {$index == 0 ? $west_x : $east_x}]; set y [expr {$core_y1 - $data_h}] }
        data.1 { set x [expr {$index == 0 ? $west_x : $east_x}]; set y $core_y0 }
        meta.0 { set x $west_x; set y [expr {$core_y1 - $data_h - $macro_halo - ($index + 1) * $meta_h - $index * $macro_halo}] }
        meta.1 { set x $west_x; set y [expr {$core_y0 + $data_h + $macro_halo + $index * ($meta_h + $macro_halo)}] }
      }
      place_planned $inst $x $y $orient
      incr index
    }
  }
} else {
  error "unknown macro arrangement $macro_arrangement"
}

puts "macros"
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "  %-36s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
check_macros

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_area_placed 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area_placed [expr {$tap_area_placed + $tap_area}]
  }
}
set utilization [expr {($cell_area + $scan_growth + $macro_area + $tap_area_placed) / ($core_w * $core_h)}]
puts [format "utilization with scan flops and taps %.1f%%" [expr {100 * $utilization}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_plan.tcl]

set segment_pitch [dict create]
set segment_count [dict create]
foreach record [pin_plan_positions $block] {
  lassign $record port item segment edge layer x y width height pitch
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set segment_pitch $segment $pitch
  dict incr segment_count $segment
}

puts "pins"
dict for {segment pitch} $segment_pitch {
  puts [format "  %-14s %4d pins at %.3f um" $segment [dict get $segment_count $segment] $pitch]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies

save_stage 1_floorplan
