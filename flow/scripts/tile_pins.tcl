# =============================================================================
# tile_pins.tcl
# Tile ports by edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set side  [expr {[[$block getDieArea] xMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------

# Register-file ports north, key stream in west and out east, the bus,
# clocks, resets and scan south.
set edges {north {} west {} east {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp -- $name {
    {^coef_}   { dict lappend edges north $name }
    {^ks_in_}  { dict lappend edges west $name }
    {^ks_out_} { dict lappend edges east $name }
    {^(ahb_|clk_|rst_|scan_)} { dict lappend edges south $name }
    default    { error "tile_pins: no edge for port $name" }
  }
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# The core clock enters at the middle of the south edge, below the centre
# cell where its tree starts.
set middle [expr {$side / 2}]
set span   [expr {$::env(CLOCK_PIN_SPAN) / 2}]
set_io_pin_constraint -pin_names clk_core \
  -region bottom:[expr {$middle - $span}]-[expr {$middle + $span}]

set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [dict get $edges south] clk_core] \
  -region bottom:*

# The register-file and key-stream pins were placed with their stations
# before global placement.
