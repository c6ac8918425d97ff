# ==============================================================================
# extract_parasitics.tcl     Parasitics of the routed block
# ==============================================================================

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# The kit has one set of extraction rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $env(EXTRACT_SPEF)
