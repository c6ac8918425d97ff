# ==============================================================================
# scan_order.tcl             Scan chains in the order of the clock leaves
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 7_clock_tree
set block [ord::get_db_block]

# The spare flops were left free for the tree builder. From here on, like
# the spare gates, they stay as placed.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops held: $spare_flops"

# A hop from one flop to the next has no logic, so any skew between their
# clock leaves must be padded for hold. Once the tree is built, each chain
# keeps its flops, its first and its last, and visits its leaves one after
# another, so that most hops stay within one leaf.

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# The scan flop that a net reaches, through buffers and inverters such as the
# port's input buffer. The cells passed are kept, to take out those left
# unloaded.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        lappend ::chain_buffers [$inst getName]
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {index} {
  set net [[$::block findBTerm $::scan_in_port\[$index\]] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set inst [scan_load $net]
    if {$inst eq ""} {
      break
    }
    if {[dict exists $seen [$inst getName]]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "chain $index has no flops"
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Order by clock leaf
# ------------------------------------------------------------------------------

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The leaves of a chain are taken north along the west half of the chain's
# band and back south along its east half, as the stitching did with the
# flops. Within a leaf each next flop is the nearest one left.
proc leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set entries {}
  dict for {leaf insts} $leaves {
    lappend entries [list $insts {*}[centre $insts]]
  }
  set by_x  [lsort -real -index 1 $entries]
  set half  [expr {[llength $by_x] / 2}]
  set west  [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east  [lsort -real -decreasing -index 2 [lrange $by_x $half end]]

  set order {}
  set last_x ""
  set last_y ""
  foreach entry [concat $west $east] {
    set left [lindex $entry 0]
    while {[llength $left] > 0} {
      set best 0
      if {$last_x ne ""} {
        set best_distance 1e18
        set index 0
        foreach inst $left {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] last_x last_y
    }
  }
  return $order
}

# ------------------------------------------------------------------------------
# Stitch again
# ------------------------------------------------------------------------------

set chain_file [open [stage_file scan_order txt] w]
puts $chain_file "# chain\tposition\tdomain\tinstance"
puts $chain_file "# Each scan flop has only QN, so every stage inverts the data it shifts."

set chain_buffers {}
set domain_of [dict create]
set stitched [open [stage_file scan_chains txt] r]
while {[gets $stitched line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] index position domain name
  dict set domain_of $name $domain
}
close $stitched

for {set index 0} {$index < $scan_chain_count} {incr index} {
  set flops [chain_flops $index]
  set first [lindex $flops 0]
  set last  [lindex $flops end]
  set middle [lrange $flops 1 end-1]

  set hops_before 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }

  set order [concat [list $first] [leaf_order $middle] [list $last]]
  set previous_net [[$first findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  set hops_after 0
  set previous ""
  set position 0
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
    set name [string map {\\ {}} [$inst getName]]
    puts $chain_file "$index\t$position\t[dict get $domain_of $name]\t$name"
    incr position
  }
  puts [format "chain %2d  %5d flops, hops between leaves %5d before, %5d after" $index \
    [llength $order] $hops_before $hops_after]
}
close $chain_file

# Buffers that fed only a scan input of the old order go.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [lsort -unique $chain_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
puts "buffers left without loads removed: $removed"

connect_supplies
save_stage 7_scan_order
