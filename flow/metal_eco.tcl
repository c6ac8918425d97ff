# ==============================================================================
# metal_eco.tcl              Metal-only ECO on spare cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco_edits.tcl]
source [file join $flow_dir eco_changes.tcl]

set start_time [clock seconds]
read_db $env(ECO_START)
set block [ord::get_db_block]
set changes [read_changes $env(ECO_CHANGES)]

# ------------------------------------------------------------------------------
# Base layers before the edits
# ------------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set terms_before [net_terms]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# The spares and their tie nets are dont_touch, which also holds their pins.
# The hold is lifted for the edits and put back after them.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {[string match "${spare_prefix}_*" [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
global_route -start_incremental

foreach change $changes {
  lassign $change number verb arguments
  if {[catch {apply_change $verb $arguments} done]} {
    error "$env(ECO_CHANGES):$number: $done"
  }
  puts "edit $number, $verb: $done"
}

foreach object [concat $held_insts $held_nets] {
  $object setDoNotTouch 1
}
puts "dont_touch lifted and put back on [llength $held_insts] spare cells and [llength $held_nets] tie nets"

# Nets whose pins changed lose their wires, and so do the old tie nets,
# whose wires still reach the pins that left them.
set touched {}
dict for {name terms} [net_terms] {
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne $terms} {
    lappend touched $name
  }
}
foreach name [array names eco_reroute] {
  lappend touched $name
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[llength $touched] nets routed again: [join $touched { }]"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

# The router can stop on a pin without access point (DRT-1231) of a net
# that no edit touched. Its wire is taken off too and the route is run
# again. Antennas are cured by metal alone, since a repeater is a new cell.
set drc_report [file join $report_dir metal_eco_drc.rpt]
set retries 0
while {[catch {detailed_route -bridge_antennas -output_drc $drc_report \
                 -bottom_routing_layer [lindex $route_layers 0] \
                 -top_routing_layer [lindex $route_layers 1]} message]} {
  set blocked [nets_in_message $message]
  if {![string match *DRT-1231* $message] || [llength $blocked] == 0 || [incr retries] > 3} {
    error $message
  }
  global_route -start_incremental
  foreach net $blocked {
    puts "DRT-1231 on [$net getName]: routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

if {[file size $drc_report] > 0} {
  error "routing left violations, see $drc_report"
}
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults after routing"
}
check_antennas -report_file [file join $report_dir metal_eco_antenna.rpt]
if {[file size [file join $report_dir metal_eco_antenna.rpt]] > 0} {
  error "antenna violations after routing, see [file join $report_dir metal_eco_antenna.rpt]"
}

# ------------------------------------------------------------------------------
# Base layers after the edits
# ------------------------------------------------------------------------------

# The flow places no metal fill, so none is redone here, and the filler
# cells are base layers like every other cell.
set faults 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells_before $name]} {
    puts "cell $name was added"
    incr added
  } elseif {[dict get $cells_before $name] ne $now} {
    puts "cell $name changed from {[dict get $cells_before $name]} to {$now}"
    incr faults
  }
}
set removed [expr {[dict size $cells_before] - [llength [$block getInsts]] + $added}]
if {$removed > 0} {
  puts "$removed cells were removed"
}
incr faults [expr {$added + $removed}]
if {$faults > 0} {
  error "the metal-only ECO changed $faults cells"
}
puts "base layers: [dict size $cells_before] cells unchanged"

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

save_stage 12_metal_eco
write_def [file join $layout_dir $top.final.def]
write_verilog [file join $layout_dir $top.final.v]
puts "metal ECO: [llength $changes] edits, [llength $touched] nets routed again, [expr {[clock seconds] - $start_time}] s"
