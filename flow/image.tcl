# ==============================================================================
# image.tcl                  Pictures of a layout
# ==============================================================================

set view $env(IMAGE_VIEW)
if {$view ni {cells routed congestion}} {
  error "unknown view $view"
}

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]

# The GUI only warns when it cannot write a picture.
proc save_picture {area resolution args} {
  file delete $::env(IMAGE_FILE)
  save_image -area $area -resolution $resolution {*}$args $::env(IMAGE_FILE)
  if {![file exists $::env(IMAGE_FILE)]} {
    error "no picture written to $::env(IMAGE_FILE)"
  }
}

# Die and a small border
set die_area [list [expr {$die_left - 2}] [expr {$die_bottom - 2}] \
                   [expr {$die_right + 2}] [expr {$die_top + 2}]]

# ------------------------------------------------------------------------------
# Routed view
# ------------------------------------------------------------------------------

# Rails and lower straps hide the cells, so only the upper grid is drawn.
if {$view eq "routed"} {
  set options {}
  foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5} {
    lappend options -display_option [list Layers/$layer false]
  }
  save_picture $die_area 0.12 {*}$options
  exit
}

# ------------------------------------------------------------------------------
# Congestion view
# ------------------------------------------------------------------------------

# The map comes from the router's own database, one line per layer and gcell,
# and is loaded into the gcell grid of the DEF for the heat map.
if {$view eq "congestion"} {
  set grid [$block getGCellGrid]
  set tech [ord::get_db_tech]
  set map  [open $env(IMAGE_CONGESTION)]
  lassign [gets $map] keyword columns rows
  if {$keyword ne "grid" || $columns != [llength [$grid getGridX]] || $rows != [llength [$grid getGridY]]} {
    error "the congestion map does not fit the gcell grid of the DEF"
  }
  set entries 0
  while {[gets $map line] >= 0} {
    lassign $line layer x y capacity usage
    $grid setCapacity [$tech findLayer $layer] $x $y $capacity
    $grid setUsage    [$tech findLayer $layer] $x $y $usage
    incr entries
  }
  close $map
  puts "congestion map: $entries layer gcells"

  # Heat map over the cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_picture $die_area 0.2
  exit
}

# ------------------------------------------------------------------------------
# Cell view: units
# ------------------------------------------------------------------------------

# Highlight group, legend colour, legend text, instance patterns. The legend
# colours follow the highlight groups as the GUI draws them.
set units {
  {0  #50f050  "ingress and staging"   {u_ingress.*}}
  {6  #c050c0  "metadata queues"       {u_meta_queue.*}}
  {3  #ff50ff  "packers and encoders"  {u_packer_*}}
  {2  #50f0f0  "crossing FIFOs"        {u_fifo_*}}
  {7  #7080ff  "commands and issue"    {u_cmd_ingress.* u_sequencer_* u_issue_control.*}}
  {5  #3a9a3a  "register port"         {u_register_port.*}}
  {4  #ff5050  "clocks and resets"     {u_core_clock.* u_dfi_clock.* u_cfg_clock_mux.* u_*_reset_sync.*}}
}

proc unit_of {name} {
  set index 0
  foreach unit $::units {
    foreach pattern [lindex $unit 3] {
      if {[string match $pattern $name]} {
        return $index
      }
    }
    incr index
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Cells by name. Clock tree and repair buffers stay neutral, and the cells
# that synthesis left without a hierarchical name take their unit from their
# neighbours below.
array set unit {}
array set neutral {}
set macros {}
set nodes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {$type eq "BLOCK"} {
    set unit($name) [unit_of $name]
    lappend macros $inst
    continue
  }
  if {$type ne "CORE"} {
    continue
  }
  if {[string match spare_* $name]} {
    set neutral($name) spare
    continue
  }
  set buffer [regexp {^(BUF|INV|HB)} [$master getName]]
  set output [output_net $inst]
  if {$buffer && $output ne "" && [$output getSigType] eq "CLOCK"} {
    set neutral($name) clock
    continue
  }
  lappend nodes $name
  set index [unit_of $name]
  if {$index ne ""} {
    set unit($name) $index
  } elseif {$buffer && ![regexp {^_\d+_$} $name]} {
    set neutral($name) repair
  }
}

# Neighbours through signal nets. Nets of high fanout (resets, scan enable,
# selects) join unrelated logic and are left out.
set fanout_limit 24
array set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > $fanout_limit} {
    continue
  }
  set members {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {![info exists neutral($name)] || $neutral($name) eq "repair"} {
      lappend members $name
    }
  }
  foreach name $members {
    foreach other $members {
      if {$other ne $name} {
        lappend neighbours($name) $other
      }
    }
  }
}

# Each round gives every cell without a unit the most common unit among its
# neighbours, so a cell takes the unit of the nearest registers.
set pending {}
foreach name $nodes {
  if {![info exists unit($name)]} {
    lappend pending $name
  }
}
set rounds 0
while {[llength $pending] > 0} {
  set found {}
  set left {}
  foreach name $pending {
    array unset votes
    set best ""
    set best_votes 0
    if {[info exists neighbours($name)]} {
      foreach other $neighbours($name) {
        if {[info exists unit($other)]} {
          set count [incr votes($unit($other))]
          if {$count > $best_votes} {
            set best $unit($other)
            set best_votes $count
          }
        }
      }
    }
    if {$best eq ""} {
      lappend left $name
    } else {
      lappend found $name $best
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {name index} $found {
    set unit($name) $index
  }
  set pending $left
  incr rounds
}
puts "cell units: [llength $nodes] cells, [llength $pending] without a unit after $rounds rounds"

# ------------------------------------------------------------------------------
# Cell view: drawing
# ------------------------------------------------------------------------------

# Cells only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Unit colours
set counts {}
foreach name [array names unit] {
  if {[info exists neutral($name)]} {
    continue
  }
  gui::highlight_inst $name [lindex $units $unit($name) 0]
  dict incr counts $unit($name)
}
set index 0
foreach entry $units {
  set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
  puts [format "  %-24s %6d cells" [lindex $entry 2] $count]
  incr index
}

# The core clock trunk is drawn as a selection, whose wires show wider than
# those of a highlight.
set trunk_nets {}
set trunk_points {}
set trunk_buffers 0
foreach inst [$block getInsts] {
  if {![string match core_trunk_* [$inst getName]]} {
    continue
  }
  gui::selection_add_inst [$inst getName]
  lappend trunk_points [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]
  incr trunk_buffers
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend trunk_nets [$net getName]
    }
  }
}
foreach net [lsort -unique $trunk_nets] {
  gui::selection_add_net $net
}
puts "core trunk: $trunk_buffers buffers, [llength [lsort -unique $trunk_nets]] nets"

# ------------------------------------------------------------------------------
# Cell view: labels
# ------------------------------------------------------------------------------

# Text sizes are in points of the picture as drawn, before it is scaled
# down, and a character of lower-case text takes about 0.78 of the size in
# width. The GUI leaves out cells under one pixel high, so the resolution
# stays finer than the 0.27 um row.
set resolution   0.25
set text_size    20
set macro_size   16
set line_height  [expr {1.5 * $text_size * $resolution}]
set char_width   [expr {0.78 * $text_size * $resolution}]
set gap          2.0

proc add_lines {x y anchor colour size lines} {
  set height [expr {1.5 * $size * $::resolution}]
  if {[string match "top*" $anchor]} {
    set start $y
  } elseif {[string match "bottom*" $anchor]} {
    set start [expr {$y + ($height * ([llength $lines] - 1))}]
  } else {
    set start [expr {$y + ($height * ([llength $lines] - 1)) / 2.0}]
  }
  foreach line $lines {
    gui::add_label $x $start $line $anchor $colour $size
    set start [expr {$start - $height}]
  }
}

# Trunk buffers, too small to see at this scale, are marked by dots.
foreach {x y} $trunk_points {
  gui::add_label $x $y \u25cf center #ffff00 $macro_size
}

# Macros, one label for each pair of a unit and sub-channel
set macro_kinds {
  u_ingress     staging
  u_meta_queue  metadata
}
array set pair_box {}
foreach inst $macros {
  if {![regexp {u_sram_(\d+)_} [$inst getName] -> channel]} {
    continue
  }
  set key "[lindex [split [$inst getName] .] 0] $channel"
  set box [$inst getBBox]
  set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[info exists pair_box($key)]} {
    lassign $pair_box($key) x0 y0 x1 y1
    set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                    [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
  }
  set pair_box($key) $edges
}
foreach key [lsort [array names pair_box]] {
  lassign $key top channel
  lassign $pair_box($key) x0 y0 x1 y1
  set kind [dict get $macro_kinds $top]
  add_lines [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] center white $macro_size \
    [list "SC$channel" $kind]
}

# Pin groups, each labelled outside the edge that it sits on
set pin_labels {
  {{sec_* meta_* cmd_*}          {controller streams}}
  {{dfi0_*}                      {dfi0}}
  {{dfi1_*}                      {dfi1}}
  {{reg_* scan_* test_* cfg_*}   {{register port, scan}}}
  {{core_clk shift_clk}          {core_clk shift_clk}}
}
set margin(left)   $gap
set margin(right)  $gap
set margin(bottom) $gap
foreach entry $pin_labels {
  lassign $entry patterns lines
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  if {$x0 > $x1} {
    error "no pins match $patterns"
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distance [dict create \
    left   [expr {$x - $die_left}]   right [expr {$die_right - $x}] \
    bottom [expr {$y - $die_bottom}] top   [expr {$die_top - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  set width 0
  foreach line $lines {
    set width [expr {max($width, [string length $line] * $char_width)}]
  }
  switch $side {
    left {
      add_lines [expr {$die_left - $gap}] $y "right center" white $text_size $lines
      set margin(left) [expr {max($margin(left), $width + 2 * $gap)}]
    }
    right {
      add_lines [expr {$die_right + $gap}] $y "left center" white $text_size $lines
      set margin(right) [expr {max($margin(right), $width + 2 * $gap)}]
    }
    bottom {
      # A group at the south-west corner is labelled beside the corner.
      if {$x - $die_left < 0.1 * ($die_right - $die_left)} {
        add_lines [expr {$die_left - $gap}] $die_bottom "bottom right" white $text_size $lines
        set margin(left) [expr {max($margin(left), $width + 2 * $gap)}]
      } else {
        add_lines $x [expr {$die_bottom - $gap}] "top center" white $text_size $lines
        set margin(bottom) [expr {max($margin(bottom), [llength $lines] * $line_height + 2 * $gap)}]
      }
    }
    default {
      error "no label place for pins on the $side edge"
    }
  }
}

# Spares that a change has taken: an input off the island's ties, or an
# output with a net
set used_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+[0-9]+_[a-z]+[0-9]*$} [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  set taken 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![string match spare_*_tie_* [$net getName]]} {
      set taken 1
    }
  }
  if {$taken} {
    set box [$inst getBBox]
    lappend used_spares [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
                              [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
  }
}

# Legend in two columns below the pin labels
set legend {}
foreach entry $units {
  lappend legend [list [lindex $entry 1] [lindex $entry 2]]
}
if {$trunk_buffers > 0} {
  lappend legend {#ffff00 "core clock trunk"}
}
lappend legend {#a0a0a0 "clock tree, buffers"} {#ffffff "spare cell islands, outlined"}
if {[llength $used_spares] > 0} {
  lappend legend {#ff2020 "spare cells used by the change"}
}
lappend legend {#ffffff "DFI write data pins"} {#ffa040 "scan and test pins"}
set legend_rows [expr {([llength $legend] + 1) / 2}]
set legend_top  [expr {$die_bottom - $margin(bottom)}]
set left        [expr {$die_left - $margin(left)}]
set right       [expr {$die_right + $margin(right)}]
set column_x    [expr {$left + $gap}]
foreach column [list [lrange $legend 0 $legend_rows-1] [lrange $legend $legend_rows end]] {
  set y $legend_top
  set width 0
  foreach entry $column {
    lassign $entry colour text
    gui::add_label $column_x $y $text "top left" $colour $text_size
    set y [expr {$y - $line_height}]
    set width [expr {max($width, [string length $text] * $char_width)}]
  }
  set column_x [expr {$column_x + $width + 2 * $gap}]
}
set right [expr {max($right, $column_x)}]

# Die, pin labels and legend
set bottom [expr {$legend_top - $legend_rows * $line_height - $gap}]
set top    [expr {$die_top + $gap}]

# ------------------------------------------------------------------------------
# Cell view: pins
# ------------------------------------------------------------------------------

# Pins are far below a pixel, so each run of pins of one colour along an
# edge becomes a bar just outside it. The GUI cannot draw such bars, so
# they are written as drawing commands in picture pixels, which the
# picture step paints after the GUI has saved the picture.
set pin_colours {
  {{dfi?_wrdata?[0-9]*}                      #ffffff}
  {{dfi*_address* dfi*_cs* dfi*_wrdata_en*}  #7080ff}
  {{sec_*}                                   #50f050}
  {{meta_*}                                  #c050c0}
  {{cmd_*}                                   #7080ff}
  {{reg_*}                                   #3a9a3a}
  {{scan_* test_*}                           #ffa040}
  {{*}                                       #ff5050}
}

proc pin_colour {name} {
  foreach entry $::pin_colours {
    lassign $entry patterns colour
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $colour
      }
    }
  }
}

set bar_depth 1.6
set pins_by_edge [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[um [$box xMin]] <= $die_left} {
    dict lappend pins_by_edge left [list $y [pin_colour [$bterm getName]]]
  } elseif {[um [$box xMax]] >= $die_right} {
    dict lappend pins_by_edge right [list $y [pin_colour [$bterm getName]]]
  } elseif {[um [$box yMin]] <= $die_bottom} {
    dict lappend pins_by_edge bottom [list $x [pin_colour [$bterm getName]]]
  }
}

proc pixel {x y} {
  return [format "%d,%d" [expr {round(($x - $::left) / $::resolution)}] [expr {round(($::top - $y) / $::resolution)}]]
}

set draw [open $env(IMAGE_FILE).draw w]
set bars 0
dict for {edge pins} $pins_by_edge {
  set runs {}
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin position colour
    lassign [lindex $runs end] first last run_colour
    if {[llength $runs] > 0 && $colour eq $run_colour && $position - $last < 2.0} {
      lset runs end 1 $position
    } else {
      lappend runs [list $position $position $colour]
    }
  }
  foreach run $runs {
    lassign $run first last colour
    set first [expr {$first - 0.3}]
    set last  [expr {$last + 0.3}]
    switch $edge {
      left   { set corners [list [expr {$die_left - $bar_depth}] $last $die_left $first] }
      right  { set corners [list $die_right $last [expr {$die_right + $bar_depth}] $first] }
      bottom { set corners [list $first $die_bottom $last [expr {$die_bottom - $bar_depth}]] }
    }
    puts $draw "fill $colour rectangle [pixel {*}[lrange $corners 0 1]] [pixel {*}[lrange $corners 2 3]]"
    incr bars
  }
}

# Spare islands, each outlined a little outside its cells
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] - island]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[dict exists $islands $island]} {
    lassign [dict get $islands $island] x0 y0 x1 y1
    set corners [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                      [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
  }
  dict set islands $island $corners
}
dict for {island corners} $islands {
  lassign $corners x0 y0 x1 y1
  puts $draw "fill none stroke #ffffff stroke-width 3 rectangle [pixel [expr {$x0 - 0.8}] [expr {$y1 + 0.8}]] [pixel [expr {$x1 + 0.8}] [expr {$y0 - 0.8}]]"
}

# Spares that a change has taken, each a square around its middle
foreach middle $used_spares {
  lassign $middle x y
  puts $draw "fill #ff2020 stroke #ffffff stroke-width 1 rectangle [pixel [expr {$x - 0.9}] [expr {$y + 0.9}]] [pixel [expr {$x + 0.9}] [expr {$y - 0.9}]]"
}
close $draw
puts "pins: $bars bars, spare islands: [dict size $islands], spare cells used: [llength $used_spares]"

save_picture [list $left $bottom $right $top] $resolution
