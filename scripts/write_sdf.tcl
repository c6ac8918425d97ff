# ==============================================================================
# write_sdf.tcl              Cell and wire delays of one corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout, one corner
# ------------------------------------------------------------------------------

foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# Only this corner's libraries are read, because with several corners loaded
# the fast corner's file takes slow delays.
foreach lib $env(SDF_LIBS) {
  read_liberty $lib
}
read_def $env(SDF_DEF)

# ------------------------------------------------------------------------------
# Clocks and port drivers
# ------------------------------------------------------------------------------

# The file serves every mode, so no mode's case analysis is read. Under it,
# every arc from a constant pin would hold 0, such as the shift leg of each
# clock controller in functional mode.
set constraints $env(SDF_CONSTRAINTS)
set clock_tree_built 1
set data_port_load 3
source [file join $constraints clocks.sdc]
source [file join $constraints port_loads.sdc]
set_propagated_clock [all_clocks]

# The placed layout, which stands in while the later stages are built, has
# no extracted parasitics and is timed on the placement estimate.
if {$env(SDF_SPEF) ne ""} {
  read_spef $env(SDF_SPEF)
} else {
  source [file join $env(PLATFORM_DIR) setRC.tcl]
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

# The derates are not part of the file. Set and reset arcs, which the timer
# leaves out, are computed so that no row holds 0.
write_sdf -compute_unused_arcs $env(SDF_FILE)
