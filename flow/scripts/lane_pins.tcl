# =============================================================================
# lane_pins.tcl
# Lane pin cluster at the south-east corner
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set side  [expr {[[$block getDieArea] xMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------

# Exchange words and scan outputs leave on the east edge (M4). Clock, reset,
# commands, feed words and scan inputs enter on the south edge (M5).
set south {}
set east  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(rx_|tx_|scan_out)} $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Both runs stop 1 um short of the corner, so the two edges' pins keep clear.
set cluster $::env(PIN_CLUSTER)
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$side - $cluster}]-[expr {$side - 1.0}]
set_io_pin_constraint -pin_names $east \
  -region right:1.0-$cluster
