# ==============================================================================
# clock_tree.tcl             Clock controllers, trees and SRAM clocks
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

load_stage 6_detail_place
read_modes
set_timing_context
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# The instance that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Clock controllers at their pins
# ------------------------------------------------------------------------------

# A point inside the core next to a pin, moved off any macro and its halo
# along the pin's edge.
proc beside_pin {pin edge} {
  global block core macro_halo
  set box [[$block findBTerm $pin] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  set halo [to_dbu $macro_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {$x >= [$macro xMin] - $halo && $x <= [$macro xMax] + $halo &&
        $y >= [$macro yMin] - $halo && $y <= [$macro yMax] + $halo} {
      if {$edge eq "south" || $edge eq "north"} {
        set x [expr {[$macro xMax] + $halo}]
      } else {
        set y [expr {[$macro yMax] + $halo}]
      }
    }
  }
  if {$edge eq "east"} {
    set x [expr {[$core xMax] - [to_dbu 4.0]}]
  }
  return [list $x $y]
}

set controller_nets {}
foreach entry $clock_controllers {
  lassign $entry controller pin edge
  lassign [beside_pin $pin $edge] x y
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $controller.* [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  set output [[[$block findInst $controller.u_clock_or] findITerm Y] getNet]
  dict set controller_nets $controller $output
  puts [format "controller %-14s %3d cells at %.2f %.2f, output %s" $controller $moved [um $x] [um $y] [$output getName]]
}
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree afterwards.
set core_root [dict get $controller_nets u_core_clock]
set macro_clocks {}
foreach iterm [$core_root getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $macro_clocks]"

# ------------------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------------------

# Trunk buffers from the core controller to the centroid of its loads,
# north on M7, then east or west on M6.
set sum_x 0
set sum_y 0
set loads {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm [concat $loads $macro_clocks] {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength [concat $loads $macro_clocks]]
set centroid_x [expr {round($sum_x / double($count))}]
set centroid_y [expr {round($sum_y / double($count))}]
lassign [[net_driver $core_root] getLocation] start_x start_y

set rise [expr {abs($centroid_y - $start_y)}]
set run  [expr {abs($centroid_x - $start_x)}]
set steps [expr {max(1, int(ceil(($rise + $run) / double([to_dbu $clock_trunk_spacing]))))}]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_nets {}
set trunk_insts {}
set feed $core_root
for {set i 1} {$i <= $steps} {incr i} {
  set way [expr {($rise + $run) * $i / double($steps)}]
  if {$way <= $rise} {
    set x $start_x
    set y [expr {$start_y + ($centroid_y > $start_y ? 1 : -1) * $way}]
  } else {
    set x [expr {$start_x + ($centroid_x > $start_x ? 1 : -1) * ($way - $rise)}]
    set y $centroid_y
  }
  # A net named as its driver is left unannotated when SPEF is read.
  set buffer [odb::dbInst_create $block $trunk_master core_trunk_$i]
  set net [odb::dbNet_create $block core_trunk_$i.clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets $net
  lappend trunk_insts $buffer
  set feed $net
}
set trunk_tap $feed
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $trunk_tap
}
puts [format "core trunk: %d buffers from %.2f %.2f to %.2f %.2f, %d loads on %s" $steps \
  [um $start_x] [um $start_y] [um $centroid_x] [um $centroid_y] [llength $loads] [$trunk_tap getName]]
detailed_placement

# Trunk wires on M6 and M7 under a wide rule
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing_rule
foreach net [concat [list $core_root] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $clock_trunk_layers [$net getName]
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The builder removes and rebuilds buffers placed by hand unless they are
# dont_touch, which it heeds on instances once they are wired, not on nets.
# Kept so, the trunk stays and the whole tree below the tap is built and
# balanced from the clock source, gated branches included; a tree built on
# the tap alone (-clk_nets) leaves the gated branches unbalanced.
foreach inst $trunk_insts {
  set_dont_touch [$inst getName]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span

# Each trunk buffer must still be driven alone by the one before it.
foreach inst $trunk_insts {
  if {[llength [[[$inst findITerm A] getNet] getITerms]] != 2} {
    error "the tree builder changed the core trunk at [$inst getName]"
  }
}
puts "core trunk: [llength $trunk_insts] buffers kept"

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Every net of a clock network below a root, through buffers and inverters,
# and through clock gates when asked
proc nets_below {net through_gates} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets {*}[nets_below [[$inst findITerm GCLK] getNet] $through_gates]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend nets {*}[nets_below [[$inst findITerm Y] getNet] $through_gates]
    }
  }
  return $nets
}

# Each macro gets a buffer of its own beside its clock pin, driven from the
# input of the nearest leaf buffer of the core tree, so that it sees the
# registers' latency without loading their leaf net. Only leaves ahead of
# every clock gate qualify, because a macro's clock must never be gated.
proc leaf_nets {root} {
  set leaves {}
  foreach net [nets_below $root 0] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return [lsort -unique $leaves]
}

set leaves {}
foreach net [leaf_nets $core_root] {
  set driver [net_driver $net]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}

set macro_buffer [[ord::get_db] findMaster $sram_clock_buffer]
foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set macro [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $macro_buffer $macro.clock_buffer]
  set net [odb::dbNet_create $block $macro.clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "  %-36s beside %-28s %6.1f um away" $macro [$best getName] [um $best_distance]]
}

# ------------------------------------------------------------------------------
# Propagated clocks and legal placement
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
  read_constraints $sdc $mode
}
set_timing_context
set_wire_rc -clock -layer $clock_wire_layer

detailed_placement
check_placement
check_macros
connect_supplies

estimate_parasitics -placement
report_clock_latency -clocks {core_clk dfi_clk cfg_clk}
report_clock_skew -setup
report_clock_skew -hold
report_scenes

save_stage 7_clock_tree
write_def [stage_file 7_clock_tree def]
