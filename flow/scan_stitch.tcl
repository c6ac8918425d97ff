# ==============================================================================
# scan_stitch.tcl            Scan chains by clock domain and location
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_global_place
read_constraints $env(FLOW_SDC)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

set domain_of [dict create]
foreach clock $scan_domains {
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $domain_of $name]} {
      error "register $name is clocked by [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    error "scan flop $name has no functional clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domain_of $name] [list $inst $x $y]
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

# Each domain gets one chain, and every further chain goes to the domain
# whose chains are longest at that point, which shares the chains out in
# proportion to the flop counts.
foreach clock $scan_domains {
  dict set chains_of $clock 1
}
for {set given [llength $scan_domains]} {$given < $scan_chain_count} {incr given} {
  set longest ""
  set longest_length 0.0
  foreach clock $scan_domains {
    set length [expr {double([llength [dict get $flops $clock]]) / [dict get $chains_of $clock]}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A domain's flops are cut into vertical bands of equal count, one a chain.
# Each band runs north along its west half and back south along its east
# half, so chains begin and end near the scan pins on the south edge.
proc band_order {band} {
  set by_x  [lsort -integer -index 1 $band]
  set half  [expr {[llength $by_x] / 2}]
  set west  [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east  [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, because its
# scan output would then be timed as a crossing.
proc fix_chain_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::sync_first_stage [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain holds only synchronizer first stages"
  }
  set tail [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $tail]]
}

set chain_list {}
foreach clock $scan_domains {
  set sorted [lsort -integer -index 1 [dict get $flops $clock]]
  set count  [dict get $chains_of $clock]
  set size   [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $size / $count}]
    set last  [expr {($band + 1) * $size / $count - 1}]
    lappend chain_list [list $clock [fix_chain_end [band_order [lrange $sorted $first $last]]]]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName].scan_out]
    $qn connect $net
  }
  return $net
}

set chain_file [open [stage_file scan_chains txt] w]
puts $chain_file "# chain\tposition\tdomain\tinstance"
puts $chain_file "# Each scan flop has only QN, so every stage inverts the data it shifts."

set index 0
foreach chain $chain_list {
  lassign $chain clock order
  set previous [port_net $scan_in_port\[$index\]]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $chain_file "$index\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The RTL ties scan_out low. The port moves to the last flop's output and
  # the tie logic behind the old net goes.
  set port [$block findBTerm $scan_out_port\[$index\]]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unloaded $old
  }
  $port connect $previous

  puts [format "chain %2d  %-8s %5d flops" $index $clock [llength $order]]
  incr index
}
close $chain_file

check_constraints
connect_supplies
save_stage 5_scan_stitch
write_def [stage_file 5_scan_stitch def]

# The RTL ties the scan outputs low, so the netlist for the equivalence check
# leaves them out.
foreach bterm [$block getBTerms] {
  if {[string match $scan_out_port\\\[* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog [stage_file 5_scan_stitch v]
