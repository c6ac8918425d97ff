# ==============================================================================
# eco.tcl                    Electrical repair on the routed wires
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

load_stage 10_detail_route
set ::clock_tree_built 1
read_modes
set_timing_context
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, read for both corners.
foreach corner $timing_corners {
  read_spef -corner $corner [stage_file 10_detail_route spef]
}

# Sign-off judges the slew of every net, also of the test pins that case
# analysis holds in each mode, so the repair must see them switch.
set switching_ports {test_mode scan_en}
foreach {mode sdc} $timing_modes {
  set_mode $mode
  unset_case_analysis [get_ports $switching_ports]
}

puts "before the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scenes

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Terminals of every signal net, to find the nets that the repair touches
proc net_terms {} {
  set terms [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set terms [$net getName] [lsort $names]
  }
  return $terms
}

set block [ord::get_db_block]
set before [net_terms]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list $inst [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Nets of ports under case analysis, such as test_mode, are left alone by the
# repair unless asked for, and their routed wires can break the slew limit.
global_route -start_incremental
repair_design -case_ports
strip_output_cells
puts "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Only the new and resized cells move into legal sites.
set resized {}
dict for {name entry} $placed {
  lassign $entry inst master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $placed {
  [lindex $entry 0] setPlacementStatus PLACED
}
check_placement
connect_supplies

# A net is routed again where its terminals changed, or where one of its
# cells was resized or moved.
set touched [dict create]
dict for {name terms} [net_terms] {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    dict set touched $name 1
  }
}
dict for {name entry} $placed {
  lassign $entry inst master location
  if {[$inst getMaster] ne "NULL" && ([[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location)} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $resized] cells resized, [dict size $touched] nets routed again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
  -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1]
check_antennas -report_file [file join $report_dir eco_antenna.rpt]

save_stage 10_eco
write_def [stage_file 10_eco def]
