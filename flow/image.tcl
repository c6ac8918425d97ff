# ==============================================================================
# image.tcl                  Picture of a layout
# ==============================================================================

foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(IMAGE_DEF)

# Rails and lower straps hide the cells, so only the upper grid is drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.12 {*}$options $env(IMAGE_FILE)
