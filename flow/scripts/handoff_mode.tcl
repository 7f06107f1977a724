# =============================================================================
# handoff_mode.tcl
# Hand-off constraints of one mode with resolved port delays
# =============================================================================

set design  $::env(DESIGN_NAME)
set out     $::env(HANDOFF_OUT)
set corners $::env(HANDOFF_CORNERS)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $out/${design}_$corner.spef
}

# The port delays count from the register nearest the mean clock arrival at
# every corner loaded, so all corners and their parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# The writer names the first corner's library in every set_driving_cell, so
# that an integrator's session would drive the ports with the slow buffer at
# every corner. The library is dropped to let each corner take its own
# buffer, as the source constraints do.
set path $out/${design}_$::env(HANDOFF_MODE).sdc
write_sdc $path

set file [open $path]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $path w]
puts -nonewline $file $text
close $file
