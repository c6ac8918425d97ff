# ==============================================================================
# write_views.tcl            Timing model and abstract of the block
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout, one corner
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# Only this corner's libraries are read, because a session with several
# corners gives every view the slow corner's clock-to-output.
foreach lib $env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $env(VIEW_DEF)

# The constraints are a copy without set_driving_cell, which the model would
# otherwise count into every arc from a clock port.
set clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The library takes the name of the slot's views, the cell that of the block.
write_timing_model -library_name $env(VIEW_NAME)_$env(VIEW_CORNER) -cell_name $env(TOP) $env(VIEW_LIBERTY)

# The abstract is a committed view, compared with each new one by sign-off,
# so its first line names the make target that writes it. The writer's own
# comment lines are left out.
if {[info exists env(VIEW_LEF)] && $env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF).raw
  set file [open $env(VIEW_LEF).raw]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set file [open $env(VIEW_LEF) w]
  puts $file "# [file tail $env(VIEW_LEF)]: abstract of the routed block, written by make views (scripts/write_views.tcl)"
  foreach line $lines {
    if {![string match "#*" $line]} {
      puts $file $line
    }
  }
  close $file
  file delete $env(VIEW_LEF).raw
}
