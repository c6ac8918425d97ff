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
proc beside_pin {pin edge {along ""}} {
  global block core macro_halo
  set box [[$block findBTerm $pin] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  if {$along eq "far" && $edge eq "south"} {
    set x [far_along_south $block $x]
  } elseif {$along ne ""} {
    error "controller at $pin: no rule for $along along the $edge edge"
  }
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
  lassign $entry controller pin edge along
  lassign [beside_pin $pin $edge $along] x y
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

# With a branch, the loads west of every macro hang on the first trunk
# buffer, and the trunk runs on to the centroid of the others.
set branch_loads {}
if {$clock_trunk_branch} {
  set west_end [[$block getCoreArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west_end [expr {min($west_end, [[$inst getBBox] xMin] - [to_dbu $macro_halo])}]
    }
  }
  set kept {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {$x < $west_end} {
      lappend branch_loads $iterm
    } else {
      lappend kept $iterm
    }
  }
  foreach iterm [concat $kept $macro_clocks] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [concat $kept $macro_clocks]]
  set centroid_x [expr {round($sum_x / double($count))}]
  set centroid_y [expr {round($sum_y / double($count))}]
  set loads $kept
  puts [format "core trunk branch: %d loads west of %.2f um" [llength $branch_loads] [um $west_end]]
}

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

# The branch is a buffer of its own beside the first trunk buffer, so that
# the builder finds every trunk net driving buffers alone and keeps them.
set trunk_drivers $trunk_insts
if {[llength $branch_loads] > 0} {
  set buffer [odb::dbInst_create $block $trunk_master core_branch]
  set net [odb::dbNet_create $block core_branch.clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $trunk_nets 0]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $trunk_insts 0] getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $branch_loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend trunk_drivers $buffer
  puts [format "core branch: %d loads on %s" [llength $branch_loads] [$net getName]]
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
foreach inst $trunk_drivers {
  set_dont_touch [$inst getName]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span

# Each trunk buffer must still be driven alone by the one before it. The
# builder balances a branch against the rest of the trunk where they part,
# and its buffers there are listed.
foreach inst $trunk_drivers {
  set input [[$inst findITerm A] getNet]
  set driver [net_driver $input]
  if {[llength [$input getITerms]] == 2} {
    continue
  }
  if {[llength $branch_loads] > 0 && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set others {}
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] ne $driver && [$iterm getInst] ne $inst} {
        lappend others "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    puts "core trunk: [$input getName] drives [$inst getName] and [join $others {, }]"
    continue
  }
  error "the tree builder changed the core trunk at [$inst getName]"
}
puts "core trunk: [llength $trunk_drivers] buffers kept"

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
# core tree some levels above the nearest leaf buffer, so that it is clocked
# ahead of the registers around it without loading their leaf net. The lead
# covers most of the 50 ps hold time of the macro inputs, which would
# otherwise take a chain of hold buffers on every data and address pin, and
# it also lengthens the read path's window. Only leaves ahead of every clock
# gate qualify, because a macro's clock must never be gated.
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
  # Up the tree by buffers alone, never above the trunk's tap
  set tap [[$best findITerm A] getNet]
  set levels 1
  while {$levels < $sram_clock_lead && [$tap getName] ne [$trunk_tap getName]} {
    set driver [net_driver $tap]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
    incr levels
  }

  set macro [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $macro_buffer $macro.clock_buffer]
  set net [odb::dbNet_create $block $macro.clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "  %-36s beside %-28s %6.1f um away, %d levels up on %s" $macro [$best getName] \
    [um $best_distance] $levels [$tap getName]]
}

# ------------------------------------------------------------------------------
# dfi tree in the strip
# ------------------------------------------------------------------------------

# The strip keeps out every cell that is not a member, and the builder's
# buffers are not, so legalization moved many of those above the
# sequencers' registers 40 um west, behind SC0's macros (149 leaf buffers
# in run R28, 67 in R30, where one gated branch made the dfi skew 80.5 ps).
# They join the strip before they are legalized.
set strip_region ""
foreach region [$block getRegions] {
  if {[$region getName] eq "dfi_strip"} {
    set strip_region $region
  }
}
if {$strip_region eq ""} {
  error "the floorplan has no dfi_strip region"
}
set joined 0
foreach net [nets_below [dict get $controller_nets u_dfi_clock] 1] {
  set driver [net_driver $net]
  if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]] && [$driver getRegion] eq "NULL"} {
    $strip_region addInst $driver
    incr joined
  }
}
puts "dfi tree: $joined buffers join the strip"

# The builder puts a root buffer on the dfi_clk port net ahead of the
# controller's PLL gate, which delays every dfi register by one stage (25 ps
# at the slow corner). The gate takes the port wire itself, and the root
# buffer keeps the controller's own synchronizers.
set dfi_gate_clock [[$block findInst u_dfi_clock.u_pll_gate.u_icg] findITerm CLK]
set dfi_port_net [[$block findBTerm dfi_clk] getNet]
if {$dfi_controller_on_port && [$dfi_gate_clock getNet] ne $dfi_port_net} {
  set root [net_driver [$dfi_gate_clock getNet]]
  if {$root eq "" || ![string match clkbuf_* [$root getName]] ||
      [[$root findITerm A] getNet] ne $dfi_port_net} {
    error "the dfi controller's PLL gate is clocked through [$dfi_gate_clock getNet], not one builder buffer from the pin"
  }
  $dfi_gate_clock disconnect
  $dfi_gate_clock connect $dfi_port_net
  puts "dfi controller: PLL gate on the dfi_clk port wire, [$root getName] keeps the synchronizers"
}

# Each builder buffer of the dfi tree below the controller is taken one
# size up, so that every stage drives its load with sharper edges. Every
# branch moves alike, and the balance stays.
if {[llength $dfi_tree_sizes] > 0} {
  set upsized 0
  foreach net [nets_below [dict get $controller_nets u_dfi_clock] 1] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $dfi_tree_sizes $master]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $dfi_tree_sizes $master]]
      incr upsized
    }
  }
  puts "dfi tree: $upsized builder buffers one size up"
}

# ------------------------------------------------------------------------------
# DFI output registers on a shorter branch
# ------------------------------------------------------------------------------

# The output registers stand in columns at their pins (dfi_side.tcl).
# They are taken off the builder's leaves in runs of consecutive registers,
# and each run gets a leaf buffer of its own in the column, fed from the
# tree some levels above the leaf that clocked them, so that they are
# clocked one stage or more ahead of the rest of the domain. Their port
# budget counts from their own mean arrival, and the paths into them gain
# the difference as hold slack.
if {$dfi_output_lead > 0} {
  source [file join $flow_dir dfi_side.tcl]
  set registers {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $strip_output_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {$matched && [$bterm getIoType] eq "OUTPUT"} {
      set register [lindex [output_chain $bterm] end]
      lappend registers [list [lindex [$register getLocation] 1] $register]
    }
  }
  set registers [lsort -integer -index 0 $registers]
  set leaf_master [[ord::get_db] findMaster $dfi_output_leaf_buffer]
  set runs 0
  for {set first 0} {$first < [llength $registers]} {incr first $dfi_output_run} {
    set run [lrange $registers $first [expr {$first + $dfi_output_run - 1}]]
    set clock_pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $run {
      set iterm [[lindex $entry 1] findITerm CLK]
      lappend clock_pins $iterm
      lassign [[lindex $entry 1] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }

    # Up the tree from the leaf of the middle register, by builder buffers
    set middle [lindex $clock_pins [expr {[llength $clock_pins] / 2}]]
    set tap [$middle getNet]
    for {set level 0} {$level < $dfi_output_lead} {incr level} {
      set driver [net_driver $tap]
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        break
      }
      set tap [[$driver findITerm A] getNet]
    }

    set name dfi_output_leaf_$runs
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block $name.clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach iterm $clock_pins {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    # Beside the run, just west of the column
    set count [llength $run]
    $buffer setLocation [expr {$sum_x / $count - [to_dbu 2.0]}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    $strip_region addInst $buffer
    incr runs
  }
  puts "dfi output registers: [llength $registers] on $runs leaf buffers, $dfi_output_lead levels above their leaves"

  # Builder buffers left without a load go, up the tree.
  set removed 1
  set gone 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        set removed 1
        incr gone
      }
    }
  }
  puts "dfi tree: $gone builder buffers left without a load removed"
  detailed_placement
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

# ------------------------------------------------------------------------------
# Shift clock distribution
# ------------------------------------------------------------------------------

# A point moved out of any macro and its halo, to the nearest side
proc clear_of_macros {x y} {
  global block macro_halo
  set halo [to_dbu $macro_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - $halo}]
    set right  [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top    [expr {[$box yMax] + $halo}]
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                    [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

# Register clock pins below a net, through any cell but a register
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend sinks $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc entry_output {iterm} {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  error "[[$iterm getInst] getName] drives nothing"
}

# Late arrival of shift_clk at each pin in the shift mode at one corner
proc shift_arrivals {iterms corner} {
  set arrivals {}
  foreach iterm $iterms {
    sta::redirect_string_begin
    report_arrival -scene shift_$corner [sta::db_to_sta_pin $iterm]
    set text [sta::redirect_string_end]
    if {[regexp "\\($::shift_clock_port \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text - late]} {
      lappend arrivals $late
    }
  }
  return $arrivals
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The builder's own buffers on shift_clk, from the port to the entries (the
# shift leg of each controller and the cfg clock mux, clones included). They
# go, and the entries are fed by the branches below. The entries stay on the
# port through the build, because the builder clones a controller's OR gate
# and the mux only when shift_clk is off them, and a clone would then be
# left without its shift input.
proc shift_tree {net} {
  set buffers {}
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lassign [shift_tree [[$inst findITerm Y] getNet]] below_buffers below_entries
      lappend buffers $inst {*}$below_buffers
      lappend entries {*}$below_entries
    } else {
      lappend entries $iterm
    }
  }
  return [list $buffers $entries]
}

set shift_port [$block findBTerm $shift_clock_port]
set shift_net  [$shift_port getNet]
lassign [shift_tree $shift_net] builder_buffers entry_iterms
set tree_entries [dict create]
foreach iterm $entry_iterms {
  set inst [$iterm getInst]
  if {![regexp {u_([a-z0-9]+)_clock} [$inst getName] - tree]} {
    error "shift_clk reaches [$inst getName], which is in no clock controller or mux"
  }
  dict lappend tree_entries $tree $iterm
}
foreach inst $builder_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "shift_clk: [llength $builder_buffers] buffers of the builder removed"

# Registers of each tree, found once, since the trees below the entries stay
set tree_sinks [dict create]
dict for {tree iterms} $tree_entries {
  set sinks {}
  foreach iterm $iterms {
    lappend sinks {*}[clock_sinks [entry_output $iterm]]
  }
  dict set tree_sinks $tree $sinks
  puts [format "shift entry %-4s %2d pins, first %-36s %5d registers" $tree [llength $iterms] \
    [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName] [llength $sinks]]
}

# Root buffer beside the pin
set die [$block getDieArea]
set pin_box [$shift_port getBBox]
if {[$pin_box yMin] <= [$die yMin]} {
  set pin_edge south
} elseif {[$pin_box yMax] >= [$die yMax]} {
  set pin_edge north
} elseif {[$pin_box xMax] >= [$die xMax]} {
  set pin_edge east
} else {
  set pin_edge west
}
lassign [beside_pin $shift_clock_port $pin_edge] root_x root_y
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] shift_root]
set root_net [odb::dbNet_create $block shift_root.clock]
$root_net setSigType CLOCK
[$root findITerm A] connect $shift_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

# Each branch is a chain of padding buffers beside the root, then line
# buffers along an L from the root to the entry, east or west first.
set branch_cells [dict create]
proc build_branch {tree iterms pads} {
  global block root_net root_x root_y branch_cells
  if {[dict exists $branch_cells $tree]} {
    foreach {inst net} [dict get $branch_cells $tree] {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set entry_x 0
  set entry_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set entry_x [expr {$entry_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set entry_y [expr {$entry_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  set run   [expr {abs($entry_x - $root_x)}]
  set rise  [expr {abs($entry_y - $root_y)}]
  set lines [expr {max(1, int(ceil(($run + $rise) / double([to_dbu $::shift_line_spacing]))))}]

  set places {}
  for {set i 1} {$i <= $pads} {incr i} {
    lappend places [list pad_$i $::shift_pad_buffer $root_x $root_y]
  }
  for {set i 1} {$i <= $lines} {incr i} {
    set way [expr {($run + $rise) * $i / double($lines)}]
    if {$way <= $run} {
      set x [expr {$root_x + ($entry_x > $root_x ? 1 : -1) * $way}]
      set y $root_y
    } else {
      set x $entry_x
      set y [expr {$root_y + ($entry_y > $root_y ? 1 : -1) * ($way - $run)}]
    }
    lappend places [list line_$i $::shift_line_buffer {*}[clear_of_macros [expr {round($x)}] [expr {round($y)}]]]
  }

  set cells {}
  set feed $root_net
  foreach place $places {
    lassign $place name master x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] shift_${tree}_$name]
    set net [odb::dbNet_create $block shift_${tree}_$name.clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst $net
    set feed $net
  }
  foreach iterm $iterms {
    $iterm connect $feed
  }
  dict set branch_cells $tree $cells
  return $lines
}

# Mean shift arrival of each tree's registers, by corner
proc tree_means {} {
  global timing_corners tree_entries tree_sinks
  set means [dict create]
  foreach corner $timing_corners {
    foreach tree [dict keys $tree_entries] {
      set arrivals [shift_arrivals [dict get $tree_sinks $tree] $corner]
      if {[llength $arrivals] == 0} {
        error "shift_clk reaches no register of the $tree tree at $corner"
      }
      dict set means $corner $tree [average $arrivals]
    }
  }
  return $means
}

# Padding of each branch that brings its registers to the latest tree: the
# arrival without padding is compared at each corner, and the corners'
# counts are averaged.
proc padding_wanted {means label} {
  global timing_corners tree_entries pads pad_delay
  set natural [dict create]
  set line $label
  foreach corner $timing_corners {
    append line [format "  %s pad %.1f ps" $corner [dict get $pad_delay $corner]]
    foreach tree [dict keys $tree_entries] {
      set value [dict get $means $corner $tree]
      append line [format "  %s %.1f (%d)" $tree $value [dict get $pads $tree]]
      dict set natural $corner $tree [expr {$value - [dict get $pads $tree] * [dict get $pad_delay $corner]}]
    }
  }
  puts $line

  set wanted [dict create]
  foreach tree [dict keys $tree_entries] {
    set counts {}
    foreach corner $timing_corners {
      set latest [tcl::mathfunc::max {*}[dict values [dict get $natural $corner]]]
      lappend counts [expr {($latest - [dict get $natural $corner $tree]) / [dict get $pad_delay $corner]}]
    }
    dict set wanted $tree [expr {max(0, round([average $counts]))}]
  }
  return $wanted
}

# The trees below the entries differ in insertion, so the branches are
# matched at the registers, in rounds on placement estimates.
set pads [dict create]
set pad_delay [dict create]
foreach tree [dict keys $tree_entries] {
  dict set pads $tree 0
}
foreach corner $timing_corners {
  dict set pad_delay $corner [expr {$corner eq "ff" ? 9.0 : 15.0}]
}
set last_means {}
set last_pads {}
set settled 0
for {set round 1} {$round <= $shift_match_rounds} {incr round} {
  dict for {tree iterms} $tree_entries {
    build_branch $tree $iterms [dict get $pads $tree]
  }
  estimate_parasitics -placement
  set means [tree_means]

  # Padding delay from the change of the most padded tree since the last round
  if {$last_means ne ""} {
    set step_tree ""
    set step 0
    foreach tree [dict keys $tree_entries] {
      set change [expr {[dict get $pads $tree] - [dict get $last_pads $tree]}]
      if {abs($change) > abs($step)} {
        set step $change
        set step_tree $tree
      }
    }
    if {$step != 0} {
      foreach corner $timing_corners {
        set moved [expr {[dict get $means $corner $step_tree] - [dict get $last_means $corner $step_tree]}]
        dict set pad_delay $corner [expr {$moved / $step}]
      }
    }
  }

  set wanted [padding_wanted $means [format "round %d" $round]]
  if {$wanted eq $pads} {
    set settled 1
    break
  }
  set last_means $means
  set last_pads $pads
  set pads $wanted
}
if {!$settled} {
  puts "shift branches: padding still moving after $shift_match_rounds rounds, last counts kept"
  dict for {tree iterms} $tree_entries {
    build_branch $tree $iterms [dict get $pads $tree]
  }
}

# Trim on global routes
# The placement estimate puts the routed core tree too early and the long
# dfi branch too late by some 10 ps each, so the padding is set once more
# from the wires of a global route. The routes are made again after repair.
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
global_route
estimate_parasitics -global_routing
set trimmed [padding_wanted [tree_means] "global routes"]
if {$trimmed ne $pads} {
  set pads $trimmed
  dict for {tree iterms} $tree_entries {
    build_branch $tree $iterms [dict get $pads $tree]
  }
  detailed_placement
  global_route
  estimate_parasitics -global_routing
  padding_wanted [tree_means] "trimmed"
}

set_dont_touch [$root getName]
dict for {tree cells} $branch_cells {
  foreach {inst net} $cells {
    set_dont_touch [$inst getName]
  }
}

detailed_placement
check_placement
check_macros

# Branches and register arrivals as built
estimate_parasitics -placement
dict for {tree iterms} $tree_entries {
  set line [format "shift branch %-4s %2d padding, %2d line buffers" $tree [dict get $pads $tree] \
    [expr {[llength [dict get $branch_cells $tree]] / 2 - [dict get $pads $tree]}]]
  foreach corner $timing_corners {
    set entry_time [lindex [shift_arrivals [lrange $iterms 0 0] $corner] 0]
    set arrivals [lsort -real [shift_arrivals [dict get $tree_sinks $tree] $corner]]
    append line [format "  %s: entry %.1f, registers %.1f / %.1f / %.1f ps" $corner $entry_time \
      [lindex $arrivals 0] [average $arrivals] [lindex $arrivals end]]
  }
  puts $line
}
# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Sign-off holds each register on a port path within 5% of the period of
# the mean arrival of its clock, at every corner. The builder drives the far
# end of the dfi strip through BUFx6f stages of some 50 ps each, so its
# output registers there arrive about 50 ps after the mean. The buffers on
# the way to a port register beyond the set share of that window are taken
# to the strongest tree buffer, in rounds.

# Late arrival of a clock at a pin in func at one corner, or nothing
proc func_arrival {iterm clock corner} {
  sta::redirect_string_begin
  report_arrival -scene func_$corner [sta::db_to_sta_pin $iterm]
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text - late]} {
    return $late
  }
  return ""
}

# Tree buffers from a register clock pin up to the first cell that is not a
# buffer of the builder
proc tree_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

# Registers on the paths of the ports that have budgets, by name without
# escapes
set port_pins [dict create]
foreach port [get_ports $port_skew_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      dict set port_pins [string map {\\ {}} [get_full_name $cell]] 1
    }
  }
}
foreach port [get_ports $port_skew_ports -filter "direction == input"] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      dict set port_pins [string map {\\ {}} [$inst getName]] 1
    }
  }
}

set strongest [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach clock $port_skew_clocks {
  set period [get_property [get_clocks $clock] period]
  set window [expr {$port_skew_share * $port_skew_limit * $period}]
  set sinks {}
  foreach iterm [clock_sinks [[$block findBTerm $clock] getNet]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }

  for {set round 1} {$round <= $port_skew_rounds} {incr round} {
    estimate_parasitics -placement
    set line [format "port registers of %s, round %d:" $clock $round]
    set late {}
    foreach corner $timing_corners {
      set arrival [dict create]
      foreach iterm $sinks {
        set value [func_arrival $iterm $clock $corner]
        if {$value ne ""} {
          dict set arrival $iterm $value
        }
      }
      set mean [average [dict values $arrival]]
      set worst 0
      dict for {iterm value} $arrival {
        if {![dict exists $port_pins [string map {\\ {}} [[$iterm getInst] getName]]]} {
          continue
        }
        set worst [expr {max($worst, abs($value - $mean))}]
        if {$value - $mean > $window} {
          lappend late $iterm
        }
      }
      append line [format "  %s mean %.1f ps, farthest port register %.1f ps" $corner $mean $worst]
    }
    puts [format "%s, window %.1f ps, %d late" $line $window [llength [lsort -unique $late]]]

    set resized 0
    foreach iterm [lsort -unique $late] {
      foreach inst [tree_buffers $iterm] {
        if {[$inst getMaster] ne $strongest && ![$inst isDoNotTouch]} {
          replace_cell [$inst getName] [$strongest getName]
          incr resized
        }
      }
    }
    if {$resized == 0} {
      break
    }
    puts "  $resized tree buffers taken to [$strongest getName]"
  }
}
detailed_placement
check_placement

connect_supplies

estimate_parasitics -placement
report_clock_latency -clocks {core_clk dfi_clk cfg_clk}
report_clock_skew -setup
report_clock_skew -hold
report_scenes

save_stage 7_clock_tree
write_def [stage_file 7_clock_tree def]
