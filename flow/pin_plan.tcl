# ==============================================================================
# pin_plan.tcl               Pin order and positions by interface
# ==============================================================================

# Sourced after the layout settings, on a block that holds its outline,
# macros and dfi strip. The floorplan places the pins from it, and the
# floorplan check and the pin table read the same plan back.

# ------------------------------------------------------------------------------
# Port order
# ------------------------------------------------------------------------------

# Bits of every bus, by bus name, in ascending order
proc pin_plan_buses {block} {
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  foreach bus [dict keys $buses] {
    dict set buses $bus [lsort -integer [dict get $buses $bus]]
  }
  return $buses
}

# Ports of one plan item, in pin order. An item is a single port, a bus in
# ascending bit order, a phase word NAME/N taken one lane of N bits at a
# time (bit N * phase + lane, every phase of lane 0 first), or two buses
# A+B taken bit by bit in turn.
proc pin_plan_ports {block buses item} {
  if {[regexp {^(\w+)/([0-9]+)$} $item -> bus lanes]} {
    set width [llength [dict get $buses $bus]]
    if {$width % $lanes != 0} {
      error "pin plan: $bus has $width bits, not a whole number of $lanes-bit phases"
    }
    set ports {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      for {set phase 0} {$phase < $width / $lanes} {incr phase} {
        lappend ports "$bus\[[expr {$phase * $lanes + $lane}]\]"
      }
    }
    return $ports
  }
  if {[regexp {^(\w+)\+(\w+)$} $item -> first second]} {
    set ports {}
    foreach a [dict get $buses $first] b [dict get $buses $second] {
      if {$a eq "" || $b eq "" || $a != $b} {
        error "pin plan: $first and $second differ in their bits"
      }
      lappend ports "$first\[$a\]" "$second\[$b\]"
    }
    return $ports
  }
  if {[$block findBTerm $item] ne "NULL"} {
    return [list $item]
  }
  if {[dict exists $buses $item]} {
    set ports {}
    foreach bit [dict get $buses $item] {
      lappend ports "$item\[$bit\]"
    }
    return $ports
  }
  error "pin plan: no port matches $item"
}

# ------------------------------------------------------------------------------
# Edge segments
# ------------------------------------------------------------------------------

proc pin_plan_um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Lower and upper end of a segment along its edge, in microns
proc pin_plan_extent {block segment} {
  global macro_halo pin_centre_span pin_corner_span pin_corner_avoidance
  set die   [$block getDieArea]
  set die_w [pin_plan_um $block [$die dx]]
  set die_h [pin_plan_um $block [$die dy]]
  set centre [expr {$die_h / 2}]

  # Macros on the west and south core edges, with their halos
  set core   [$block getCoreArea]
  set core_x [pin_plan_um $block [$core xMin]]
  set core_y [pin_plan_um $block [$core yMin]]
  set west_y1   0.0
  set corner_x1 0.0
  set south_x0  ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [pin_plan_um $block [$box xMin]]
    set y0 [pin_plan_um $block [$box yMin]]
    set x1 [pin_plan_um $block [$box xMax]]
    set y1 [pin_plan_um $block [$box yMax]]
    if {$x0 <= $core_x + $macro_halo} {
      set west_y1 [expr {max($west_y1, $y1)}]
    }
    if {$y0 <= $core_y + $macro_halo} {
      if {$x0 <= $core_x + $macro_halo} {
        set corner_x1 [expr {max($corner_x1, $x1)}]
      } elseif {$south_x0 eq "" || $x0 < $south_x0} {
        set south_x0 $x0
      }
    }
  }

  set strip [$block findRegion dfi_strip]
  if {$strip eq "NULL"} {
    error "pin plan: the dfi strip is missing"
  }
  set strip_x [pin_plan_um $block [[lindex [$strip getBoundaries] 0] xMin]]

  # The register and scan pins run from the corner macro, or else from the
  # corner pins, to the next macro on the south edge or to the strip.
  set corner_end [expr {$pin_corner_avoidance + $pin_corner_span}]
  if {$corner_x1 > 0.0} {
    set south_low [expr {$corner_x1 + $macro_halo}]
  } else {
    set south_low [expr {$corner_end + $pin_corner_avoidance}]
  }
  set south_high [expr {$south_x0 eq "" ? $strip_x : min($south_x0, $strip_x)}]

  switch $segment {
    west_upper   {
      if {$west_y1 == 0.0} {
        error "pin plan: west_upper needs a macro on the west edge"
      }
      return [list [expr {$west_y1 + $macro_halo}] [expr {$die_h - $pin_corner_avoidance}]]
    }
    west_middle  { return [list $pin_corner_avoidance [expr {$die_h - $pin_corner_avoidance}]] }
    east_north   { return [list [expr {$centre + $pin_centre_span / 2}] [expr {$die_h - $pin_corner_avoidance}]] }
    east_centre  { return [list [expr {$centre - $pin_centre_span / 2}] [expr {$centre + $pin_centre_span / 2}]] }
    east_south   { return [list $pin_corner_avoidance [expr {$centre - $pin_centre_span / 2}]] }
    south_corner { return [list $pin_corner_avoidance $corner_end] }
    south_middle { return [list $south_low [expr {$south_high - $macro_halo}]] }
  }
  error "pin plan: unknown segment $segment"
}

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------

# One record a port: port, item, segment, edge, layer, centre x and y, width
# and height of the shape, pitch (um). Each segment's pins stand at one pitch,
# the widest whole number of tracks that fits them into the segment, up to
# the segment's own largest pitch or else pin_pitch_max, and the row of pins
# is centred in the segment.
proc pin_plan_positions {block} {
  global pin_segments pin_pitch_max
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_w [pin_plan_um $block [$die dx]]
  set buses [pin_plan_buses $block]
  set grid_um [expr {[$tech getManufacturingGrid] / double($dbu)}]

  set records {}
  set placed [dict create]
  foreach segment $pin_segments {
    lassign $segment name edge layer_name direction items pitch_max
    if {$pitch_max eq ""} {
      set pitch_max $pin_pitch_max
    }
    set layer [$tech findLayer $layer_name]

    # Track grid across the edge
    set grid [$block findTrackGrid $layer]
    if {$edge eq "bottom"} {
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      lassign [$grid getGridPatternY 0] origin count step
    }
    set track  [pin_plan_um $block $step]
    set origin [pin_plan_um $block $origin]

    # Shape: the layer's width, and the depth that gives its least area
    set width [pin_plan_um $block [$layer getWidth]]
    set area  [expr {[$layer getArea] / double($dbu) / $dbu}]
    set depth [expr {2 * $grid_um * ceil($area / $width / (2 * $grid_um) - 1e-9)}]

    set ports {}
    foreach item $items {
      foreach port [pin_plan_ports $block $buses $item] {
        lappend ports [list $port $item]
      }
    }
    set count [llength $ports]
    lassign [pin_plan_extent $block $name] low high
    set tracks [expr {int(floor(($high - $low) / ($count * $track) + 1e-9))}]
    set pitch  [expr {min($pitch_max, $tracks * $track)}]
    if {$pitch < 2 * $track} {
      error [format "pin plan: %d pins do not fit %s (%.2f um)" $count $name [expr {$high - $low}]]
    }

    # First pin on the track nearest its centred place
    set row   [expr {($count - 1) * $pitch}]
    set first [expr {($low + $high) / 2 + ($direction eq "down" ? $row / 2 : -$row / 2)}]
    set first [expr {$origin + $track * round(($first - $origin) / $track)}]
    set sign  [expr {$direction eq "down" ? -1 : 1}]

    set index 0
    foreach entry $ports {
      lassign $entry port item
      if {[dict exists $placed $port]} {
        error "pin plan: $port is planned twice"
      }
      dict set placed $port 1
      set along [expr {$first + $sign * $index * $pitch}]
      switch $edge {
        left   { set record [list [expr {$depth / 2}] $along $depth $width] }
        right  { set record [list [expr {$die_w - $depth / 2}] $along $depth $width] }
        bottom { set record [list $along [expr {$depth / 2}] $width $depth] }
      }
      lappend records [list $port $item $name $edge $layer_name {*}$record $pitch]
      incr index
    }
  }

  # Every port of the block has its place.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
      continue
    }
    if {![dict exists $placed [$bterm getName]]} {
      error "pin plan: port [$bterm getName] has no place"
    }
  }
  return $records
}
