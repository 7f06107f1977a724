# =============================================================================
# picture.tcl
# Layout picture of a placed level
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def

# Supply straps are hidden, so that cells, macros and pins show.
save_image -width $::env(PICTURE_PIXELS) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
