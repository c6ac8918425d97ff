# ==============================================================================
# synth.tcl                  Synthesis of lugger_wdp for layout
# ==============================================================================

set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first Liberty sets the units, so the macros come last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
unset_dont_use $env(SYNTH_CLOCK_GATE)

foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and their polarity, so that equivalence and the
# sign-off structure checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred clock gates get the kit ICG. Its SE pin is tied low here and
# is connected to scan_en when the flops are swapped after the floorplan.
set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits 4

# ------------------------------------------------------------------------------
# Read and build
# ------------------------------------------------------------------------------

read_rtl -top $env(TOP) {*}$env(SYNTH_SOURCES)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_STAGES)
write_hints $env(SYNTH_HINTS)
write_netlist $env(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results
report_estimate -path_count 4
report_cell_usage -flat

set counts [dict create cells 0 logic 0 buffers 0 flops 0 clock_gates 0 macros 0 slvt 0]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $ref]} {
    dict incr counts slvt
  }
  if {[string match ICG* $ref]} {
    dict incr counts clock_gates
  } elseif {[dict exists $registers [get_full_name $cell]]} {
    dict incr counts flops
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}

set report [open $env(SYNTH_COUNTS) w]
puts $report "Synthesized cells"
puts $report [format "  %-24s %8d" "standard cells" [dict get $counts cells]]
puts $report [format "  %-24s %8d" "logic cells" [dict get $counts logic]]
puts $report [format "  %-24s %8d" "buffers and inverters" [dict get $counts buffers]]
puts $report [format "  %-24s %8d" "flops" [dict get $counts flops]]
puts $report [format "  %-24s %8d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "  %-24s %8d" "macros" [dict get $counts macros]]
puts $report [format "  %-24s %8.1f um2" "standard cell area" $area]
puts $report [format "  %-24s %7.1f%%" "SLVT share" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
close $report
