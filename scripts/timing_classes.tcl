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
  {DFI outputs}                 {{* -> dfi0_*} {* -> dfi1_*}}
  {dfi_rst_n bound}             {{dfi_rst_n -> *}}
  {test_occ_dfi bound}          {{test_occ_dfi -> *}}
  {crossing core to dfi}        {{core_clk: * -> dfi_clk: *}}
  {crossing dfi to core}        {{dfi_clk: * -> core_clk: *}}
  {Gray pointer to empty flag}  {{*u_fifo_*.u_write_pointer_sync.* -> *} {*u_fifo_*.u_read_pointer_sync.* -> *}}
  {FIFO read mux to burst}      {{*u_fifo_* -> *u_sequencer_*.burst_*}}
  {issue decision}              {{* -> *u_issue_control.*}}
  {other dfi paths}             {{dfi_clk: * -> *} {* -> dfi_clk: *}}
  {clock controller and trunk}  {{*u_*_clock.* -> *} {* -> *u_*_clock.*}}
  {resets}                      {{core_rst_n -> *} {cfg_rst_n -> *} {*u_*reset_sync.* -> *}}
  {status counters}             {{* -> *u_cmd_ingress.*_count*}}
  {slot valid lookup}           {{* -> *u_ingress.busy_group*} {* -> *u_ingress.slot_busy*} {* -> *u_ingress.sec_ready*}
                                 {* -> *u_ingress.slot_*}}
  {west input and output paths} {{sec_* -> *} {meta_* -> *} {cmd_* -> *} {* -> sec_*} {* -> meta_*} {* -> cmd_*}}
  {SRAM paths}                  {{*u_*sram*/* -> *} {* -> *u_*sram*/*}}
  {ECC trees}                   {{*u_packer_*.c4_* -> *u_packer_*.c5_*} {*u_packer_*.c5_* -> *u_packer_*.c6_*}}
  {packer and FIFO write}       {{*u_packer_* -> *u_fifo_*} {* -> *u_packer_*} {* -> *u_fifo_*}}
}

# Patterns with a colon are matched against the same text with the clock of
# each end in front, "core_clk: start -> dfi_clk: end".
proc class_of {text clocked} {
  foreach {name patterns} $::classes {
    foreach pattern $patterns {
      set subject [expr {[string first : $pattern] >= 0 ? $clocked : $text}]
      if {[string match $pattern $subject]} {
        return $name
      }
    }
  }
  return other
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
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
  set count   [dict create]
  set failing [dict create]
  set worst   [dict create]
  set sample [dict create]
  foreach end $ends {
    set start [pin_owner [get_property $end startpoint]]
    set stop  [pin_owner [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "unreadable slack '$slack' at $stop"
    }
    set from_clock [clock_name [get_property $end startpoint_clock]]
    set to_clock   [clock_name [get_property $end endpoint_clock]]
    set class [class_of "$start -> $stop" "$from_clock: $start -> $to_clock: $stop"]
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set sample $class "$start -> $stop"
    }
  }
  puts $out "mode $mode: [llength $ends] endpoints"
  puts $out [format "  %-30s %6s %7s %10s  %s" class count failing "worst ps" "worst path"]
  foreach class [lsort [dict keys $count]] {
    set failed [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts $out [format "  %-30s %6d %7d %10.1f  %s" $class [dict get $count $class] $failed \
      [dict get $worst $class] [dict get $sample $class]]
  }
  puts $out ""
}

# ------------------------------------------------------------------------------
# dfi_clk insertion at the DFI output registers
# ------------------------------------------------------------------------------

# Late rise arrival of dfi_clk at the clock pin of each register that drives
# a DFI output, in func at the slow corner
if {$::clock_tree_built} {
  set arrivals {}
  foreach pin [get_fanin -to [get_ports {dfi0_* dfi1_*}] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene func_ss $clock_pin
    set text [sta::redirect_string_end]
    if {![regexp {\(dfi_clk \^\) r [-0-9.]+:([-0-9.]+)} $text - late]} {
      error "no dfi_clk arrival at [get_full_name $clock_pin]"
    }
    lappend arrivals $late
  }
  if {[llength $arrivals] == 0} {
    error "no register drives a DFI output"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "dfi_clk insertion at %d DFI output registers, func, slow corner: %.1f / %.1f / %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
}
close $out
puts [read [open $report]]
