# ==============================================================================
# timing_classes.tcl         Failing setup endpoints by path class
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set stage    $env(CLASSES_STAGE)
set modes    $env(CLASSES_MODES)
set report   $env(CLASSES_REPORT)
set margin   [expr {[info exists env(CLASSES_MARGIN_PS)] ? $env(CLASSES_MARGIN_PS) : 0.0}]

# Before the tree is built the clocks are ideal and the wires are estimated
# from placement; after it the clocks are propagated, and a routed stage is
# extracted.
load_stage $stage
set routed [expr {[string match 1*_* $stage] && ![string match 1_* $stage]}]
set ::clock_tree_built [expr {![string match {[1-6]_*} $stage]}]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# First match wins. Each pattern is matched against "start -> end", with the
# names of ports, or of the instance for a register or macro pin.
set classes {
  {clock controller and trunk}  {{*u_*_clock.* -> *} {* -> *u_*_clock.*}}
  {resets}                      {{core_rst_n -> *} {dfi_rst_n -> *} {cfg_rst_n -> *} {*u_*reset_sync.* -> *}}
  {status counters}             {{* -> *u_cmd_ingress.*_count*}}
  {slot valid lookup}           {{* -> *u_ingress.busy_group*} {* -> *u_ingress.slot_busy*} {* -> *u_ingress.sec_ready*}
                                 {* -> *u_ingress.slot_*}}
  {west input and output paths} {{sec_* -> *} {meta_* -> *} {cmd_* -> *} {* -> sec_*} {* -> meta_*} {* -> cmd_*}}
  {SRAM paths}                  {{*u_*sram*/* -> *} {* -> *u_*sram*/*}}
  {ECC trees}                   {{*u_packer_*.c4_* -> *u_packer_*.c5_*} {*u_packer_*.c5_* -> *u_packer_*.c6_*}}
  {packer and FIFO write}       {{*u_packer_* -> *u_fifo_*} {* -> *u_packer_*} {* -> *u_fifo_*}}
}

proc class_of {text} {
  foreach {name patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $text]} {
        return $name
      }
    }
  }
  return other
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

proc pin_owner {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return $name
  }
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    return $name
  }
  return [get_full_name $inst]
}

set out [open $report w]
puts $out "Failing setup endpoints by class, stage $stage, slow corner, 5% derate, 30 ps uncertainty"
puts $out "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}], wires [expr {$routed ? {extracted} : {estimated from placement}}]"
puts $out "an endpoint counts when its slack is below $margin ps"
puts $out ""

set timing_modes {}
foreach mode $modes {
  lappend timing_modes $mode [file join constraints $mode.sdc]
}
set timing_corners {ss}
read_modes
set_timing_context
if {$routed} {
  extract_parasitics -ext_model_file [file join $env(PLATFORM_DIR) rcx_patterns.rules] -for_timing
} else {
  estimate_parasitics -placement
}

foreach mode $modes {
  set ends [find_timing_paths -path_delay max -scenes ${mode}_ss -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set count  [dict create]
  set worst  [dict create]
  set sample [dict create]
  foreach end $ends {
    set start [pin_owner [get_property $end startpoint]]
    set stop  [pin_owner [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "unreadable slack '$slack' at $stop"
    }
    set class [class_of "$start -> $stop"]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set sample $class "$start -> $stop"
    }
  }
  puts $out "mode $mode: [llength $ends] endpoints"
  puts $out [format "  %-30s %6s %10s  %s" class count "worst ps" "worst path"]
  foreach class [lsort [dict keys $count]] {
    puts $out [format "  %-30s %6d %10.1f  %s" $class [dict get $count $class] [dict get $worst $class] \
      [dict get $sample $class]]
  }
  puts $out ""
}
close $out
puts [read [open $report]]
