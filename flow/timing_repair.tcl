# ==============================================================================
# timing_repair.tcl          Setup and hold repair in every mode
# ==============================================================================

set multi_corner 1
source [file join [file dirname [info script]] setup.tcl]

load_stage 7_scan_order
set ::clock_tree_built 1
read_modes
set_timing_context
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

puts "before repair"
report_scenes

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

repair_design

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Setup repair takes out buffers, port buffers too, and can leave a port
# wired straight to logic, so the buffers on port nets are kept.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
      incr port_buffers
    }
  }
}
puts "port buffers kept: $port_buffers"

# ------------------------------------------------------------------------------
# Setup, then hold
# ------------------------------------------------------------------------------

# Setup binds at the slow corner in func and capture, hold at both corners
# in every mode. Each repair sees all six scenes.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
strip_output_cells

detailed_placement
check_placement
check_macros
connect_supplies

estimate_parasitics -placement
puts "after repair"
report_scenes
report_clock_latency -clocks {core_clk dfi_clk} -scenes func_ss

save_stage 8_timing_repair
write_def [stage_file 8_timing_repair def]
