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
# Trees
# ------------------------------------------------------------------------------

# The builder is given the clock ports, not the nets behind the gates, so
# that it balances gated branches against free ones. It takes out and
# rebuilds any buffers placed ahead of it, so the core clock gets no trunk
# of its own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span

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
