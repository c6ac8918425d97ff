# ==============================================================================
# check_floorplan.tcl        Placed design against floorplan and scan targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set aspect_band         0.02
set target_utilization  0.54
set utilization_band    0.015
set target_chains       16
set top_layer           M7
set supply_layer        M7
set halo_least          1.0
set corner_reach        10.0
set clock_domains       {core_clk dfi_clk cfg_clk}
set target_tap          TAPCELL_ASAP7_75t_R

# Edge and part of the edge for every port group
set target_pins {
  {left    any     {sec_* meta_* cmd_*}}
  {right   north   {dfi0_*}}
  {right   south   {dfi1_*}}
  {right   centre  {dfi_clk dfi_rst_n}}
  {bottom  any     {reg_* scan_* test_* cfg_clk cfg_rst_n}}
  {bottom  corner  {core_clk shift_clk core_rst_n}}
}

# ------------------------------------------------------------------------------
# Targets of the slot
# ------------------------------------------------------------------------------

if {![info exists env(SLOT)]} {
  error "SLOT is not set (tall or square)"
}

# Outline aspect, the edge and part of the edge of every pin segment, and the
# data macros: pattern, orientation, half, count
switch $env(SLOT) {
  tall {
    set target_aspect 1.6
    set segment_parts {
      west_upper    {left    any}
      east_north    {right   north}
      east_centre   {right   centre}
      east_south    {right   south}
      south_corner  {bottom  corner}
      south_middle  {bottom  any}
    }

    # SC0's data pair faces west in the north half, SC1's faces east in the
    # south.
    set target_macros {
      {u_ingress.u_sram_0_*   R0  north  2}
      {u_ingress.u_sram_1_*   MY  south  2}
    }
  }
  square {
    set target_aspect 1.0
    set segment_parts {
      west_middle   {left    any}
      east_north    {right   north}
      east_centre   {right   centre}
      east_south    {right   south}
      south_corner  {bottom  corner}
      south_middle  {bottom  any}
    }

    # SC0's pair in the north half and SC1's in the south, the macros of each
    # pair facing their channel: the west one mirrored, the east one not.
    set target_macros {
      {u_ingress.u_sram_0_0*  MY  north  1}
      {u_ingress.u_sram_0_1*  R0  north  1}
      {u_ingress.u_sram_1_0*  MY  south  1}
      {u_ingress.u_sram_1_1*  R0  south  1}
    }
  }
  default {
    error "no floorplan targets for the slot $env(SLOT)"
  }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}
proc pass {text} {
  puts "ok    $text"
}

source $env(CHECK_SETTINGS)

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_def $env(CHECK_DEF)
read_sdc $env(CHECK_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# ------------------------------------------------------------------------------
# Settings against the targets
# ------------------------------------------------------------------------------

if {abs($core_aspect - $target_aspect) > 1e-6} {
  miss "settings: aspect $core_aspect, target $target_aspect"
}
if {abs($core_utilization - $target_utilization) > 1e-6} {
  miss "settings: utilization $core_utilization, target $target_utilization"
}
if {$scan_chain_count != $target_chains} {
  miss "settings: $scan_chain_count scan chains, target $target_chains"
}
if {$supply_pin_layer ne $supply_layer} {
  miss "settings: supply pins on $supply_pin_layer, target $supply_layer"
}
if {[lindex $signal_layers 1] ne $top_layer || [lindex $clock_layers 1] ne $top_layer} {
  miss "settings: routing up to [lindex $signal_layers 1], target $top_layer"
}
if {$macro_halo < $halo_least} {
  miss "settings: macro halo $macro_halo um, target at least $halo_least"
}
if {$tap_cell ne $target_tap} {
  miss "settings: tap cell $tap_cell, target $target_tap"
}

# A planned segment must lie on the target edge, within the target part.
set planned_segment [dict create]
foreach segment $pin_segments {
  lassign $segment name edge layer direction items
  if {![dict exists $segment_parts $name]} {
    miss "settings: unknown pin segment $name"
    continue
  }
  if {[lindex [dict get $segment_parts $name] 0] ne $edge} {
    miss "settings: pin segment $name on the $edge edge"
  }
  foreach item $items {
    foreach port [split [regsub {/[0-9]+$} $item {}] +] {
      dict set planned_segment $port $name
    }
  }
}
foreach target $target_pins {
  lassign $target edge part patterns
  foreach pattern $patterns {
    dict for {port segment} $planned_segment {
      if {![string match $pattern $port]} {
        continue
      }
      lassign [dict get $segment_parts $segment] planned_edge planned_part
      if {$planned_edge ne $edge || ($part ne "any" && $planned_part ne $part)} {
        miss "settings: $port planned on $planned_edge $planned_part, target $edge $part"
      }
    }
  }
}
foreach target $target_macros {
  lassign $target pattern orient half count
  set entry [lsearch -inline -index 0 $macro_plan $pattern]
  if {$entry eq "" || [lindex $entry 3] ne $orient} {
    miss "settings: $pattern not planned as $orient"
  }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - $target_aspect) > $aspect_band} {
  miss [format "core aspect %.3f, target %.2f" $aspect $target_aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}

# Utilization is judged on the floorplan, with its scan flops and taps and
# before placement adds buffers.
proc utilization {def} {
  set file [open $def]
  regexp {\nCOMPONENTS.*?\nEND COMPONENTS} [read $file] text
  close $file
  set area 0.0
  foreach {- master} [regexp -all -inline -line {^\s+- \S+ (\S+)} $text] {
    set cell [[ord::get_db] findMaster $master]
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
  set core [[ord::get_db_block] getCoreArea]
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}
# The outline was set at the target utilization when the RTL was frozen, and
# stays. Area recovered since then may only lower the utilization.
lassign $core_frozen frozen_w frozen_h
if {abs([um [$core dx]] - $frozen_w) > 1e-3 || abs([um [$core dy]] - $frozen_h) > 1e-3} {
  miss [format "core %.3f x %.3f um, frozen %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $frozen_w $frozen_h]
}
set floorplan_utilization [utilization $env(CHECK_FLOORPLAN_DEF)]
if {$floorplan_utilization - $target_utilization > $utilization_band} {
  miss [format "floorplan utilization %.1f%%, target %.0f%% at most" [expr {100 * $floorplan_utilization}] [expr {100 * $target_utilization}]]
} else {
  pass [format "floorplan utilization %.1f%%, outline frozen at %.0f%%" [expr {100 * $floorplan_utilization}] [expr {100 * $target_utilization}]]
}
pass [format "placed utilization %.1f%%" [expr {100 * [utilization $env(CHECK_DEF)]}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Keep-out: no row and no cell within the halo of a macro
set halo_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round($halo_least * $dbu)}]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr halo_faults
    }
  }
}
if {$halo_faults > 0} {
  miss "$halo_faults rows reach into a macro keep-out of $halo_least um"
} else {
  pass "every macro keeps a row-free halo of at least $halo_least um"
}

set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set orient_names {R0 R0 MY MY N R0 FN MY}
foreach target $target_macros {
  lassign $target pattern orient half count
  set found 0
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr found
    set placed [$inst getOrient]
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set placed_half [expr {$centre > $core_mid_y ? "north" : "south"}]
    if {$placed ne $orient || $placed_half ne $half} {
      miss "macro [$inst getName] is $placed in the $placed_half half, target $orient in the $half half"
    }
  }
  if {$found != $count} {
    miss "$found macros match $pattern, target $count"
  } else {
    pass "macros $pattern: $orient, $half half"
  }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The flow gives no tap to a row piece under about 14 um, so a row piece
# without one is a gap that the floorplan should have closed or widened.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $target_tap} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
set shortest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [um [$box dx]]
  if {$shortest eq "" || $length < $shortest} {
    set shortest $length
  }
  set held 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      lassign $span x0 x1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
        set held 1
        break
      }
    }
  }
  if {!$held} {
    miss [format "row piece %s, %.2f um long at (%.2f, %.2f), holds no tap" \
      [$row getName] $length [um [$box xMin]] [um [$box yMin]]]
    incr untapped
  }
}
if {$untapped == 0} {
  pass [format "%d row pieces, each with a tap, the shortest %.2f um" [llength [$block getRows]] $shortest]
}

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

# A pin lies on the edge that its shape touches.
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edge ""
      if {[$box xMin] <= [$die xMin]} {
        set edge left
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
      }
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $edge]
    }
  }
  return {}
}

set pin_faults 0
set pin_total 0
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set centre_reach [expr {round($pin_centre_span * $dbu)}]
set corner_dbu [expr {round($corner_reach * $dbu)}]
foreach target $target_pins {
  lassign $target edge part patterns
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr pin_total
    set place [pin_place $bterm]
    if {$place eq ""} {
      miss "port $name has no pin"
      incr pin_faults
      continue
    }
    lassign $place x y placed_edge
    set fits [expr {$placed_edge eq $edge}]
    switch $part {
      north  { set fits [expr {$fits && $y > $die_mid_y}] }
      south  { set fits [expr {$fits && $y < $die_mid_y}] }
      centre { set fits [expr {$fits && abs($y - $die_mid_y) <= $centre_reach}] }
      corner { set fits [expr {$fits && $x - [$die xMin] <= $corner_dbu}] }
    }
    if {!$fits} {
      miss [format "port %s at (%.2f, %.2f) on the %s edge, target %s %s" $name [um $x] [um $y] $placed_edge $edge $part]
      incr pin_faults
    }
  }
}
if {$pin_faults == 0} {
  pass "$pin_total ports on their planned edges"
}

# Every pin stands at its planned position, on its planned layer and with
# its planned shape.
source [file join [file dirname [info script]] .. flow pin_plan.tcl]
set plan_faults 0
if {[catch {pin_plan_positions $block} records]} {
  miss "pin plan: $records"
  set records {}
  incr plan_faults
}
foreach record $records {
  lassign $record port item segment edge layer x y width height pitch
  set bterm [$block findBTerm $port]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    miss "port $port has [llength $boxes] pin shapes, planned 1"
    incr plan_faults
    continue
  }
  set box [lindex $boxes 0]
  set placed_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set placed_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set placed_layer [[$box getTechLayer] getName]
  if {abs($placed_x - $x) > 0.0005 || abs($placed_y - $y) > 0.0005 || $placed_layer ne $layer
      || abs([um [$box dx]] - $width) > 0.0005 || abs([um [$box dy]] - $height) > 0.0005} {
    miss [format "port %s at (%.3f, %.3f) on %s, %.3f x %.3f, planned (%.3f, %.3f) on %s, %.3f x %.3f" \
      $port $placed_x $placed_y $placed_layer [um [$box dx]] [um [$box dy]] $x $y $layer $width $height]
    incr plan_faults
  }
}
if {$plan_faults == 0} {
  pass "[llength $records] pins at their planned positions, layers and shapes"
}

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set layer_faults 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net isSpecial]}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_layer} {
        miss "supply pin [$bterm getName] on [$layer getName], target $supply_layer"
        incr layer_faults
      }
      if {[$layer getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [$layer getName], above $top_layer"
        incr layer_faults
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        miss "supply wire of [$net getName] on [$layer getName], above $top_layer"
        incr layer_faults
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    miss "supply $name has no pins"
    incr layer_faults
  }
}
if {$layer_faults == 0} {
  pass "pins and supply wires up to $top_layer, supply pins on $supply_layer"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set domain_of [dict create]
foreach clock $clock_domains {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# Loads of a net seen through buffers and inverter pairs, which repair may
# put on a chain
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet]]
      }
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  return $loads
}

set on_chain [dict create]
set lengths [dict create]
set chain_faults 0
for {set index 0} {$index < $target_chains} {incr index} {
  set in [$block findBTerm "$scan_in_port\[$index\]"]
  set out_name "$scan_out_port\[$index\]"
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    miss "chain $index: no net at $scan_in_port\[$index\]"
    incr chain_faults
    continue
  }
  set net [$in getNet]
  set flops {}
  set ended 0
  while {!$ended} {
    set next ""
    foreach load [loads_of $net] {
      lassign $load kind load
      if {$kind eq "port"} {
        if {[$load getName] eq $out_name} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$ended} {
      break
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} {
      miss "chain $index breaks after [llength $flops] flops"
      incr chain_faults
      break
    }
    dict set on_chain [$next getName] $index
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      miss "chain $index: [$next getName] drives nothing"
      incr chain_faults
      break
    }
  }
  if {!$ended} {
    continue
  }

  set domains {}
  foreach inst $flops {
    set name [$inst getName]
    lappend domains [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1 || $domains eq "none"} {
    miss "chain $index spans domains $domains"
    incr chain_faults
    continue
  }
  if {[string match $sync_first_stage [[lindex $flops end] getName]]} {
    miss "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    incr chain_faults
  }
  dict lappend lengths $domains [llength $flops]
}

set unchained 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]] &&
      ![string match "${spare_prefix}_*" [$inst getName]]} {
    incr unchained
  }
}
if {$unchained > 0} {
  miss "$unchained scan flops are on no chain"
  incr chain_faults
}

foreach domain [dict keys $lengths] {
  set counts [lsort -integer [dict get $lengths $domain]]
  if {[lindex $counts end] - [lindex $counts 0] > 1} {
    miss "chains of $domain are unbalanced: $counts"
    incr chain_faults
  } else {
    pass "$domain: [llength $counts] chains, [lindex $counts 0] to [lindex $counts end] flops each"
  }
}
if {$chain_faults == 0} {
  pass "$target_chains chains, each within one clock domain, none ending on a first synchronizer stage"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: all targets met"
exit 0
