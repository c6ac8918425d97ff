# ==============================================================================
# scan_swap.tcl              Functional flops to scan flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# A scan twin has the pins of its flop plus SE and SI, so each flop is
# rebuilt under its own name and its pins are moved across by name. SI stays
# open until the chains are stitched after global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set region [$inst getRegion]
  $inst rename $name.swapped
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan flops swapped in: $swapped"
puts "flops left unscanned: [llength $kept]"
foreach name [lsort $kept] {
  puts "  $name"
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Inferred gates get scan_en on their test enable so that every flop behind
# them shifts. The gates of the clock controllers keep their tie, because
# their shift and PLL legs must never open together.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set se [$inst findITerm SE]
  set tie [$se getNet]
  if {$tie ne "NULL"} {
    $se disconnect
    remove_unloaded $tie
  }
  $se connect $scan_enable
  incr gates
}
puts "clock gates on scan_en: $gates"

connect_supplies
save_stage 2_scan_swap
