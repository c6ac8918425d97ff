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

write_timing_model -library_name $env(TOP)_$env(VIEW_CORNER) -cell_name $env(TOP) $env(VIEW_LIBERTY)

if {[info exists env(VIEW_LEF)] && $env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
}
