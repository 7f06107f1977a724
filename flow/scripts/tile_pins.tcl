# =============================================================================
# tile_pins.tcl
# Tile ports by edge
# =============================================================================

set block [ord::get_db_block]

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
# South edge
# -----------------------------------------------------------------------------

# The south edge keeps the places and order of the release it follows, read
# from that release's pin list (edge, order, pin, direction, layer, centre),
# so that the chain's bus, clock, reset and scan wiring stays where it was.
# A south port missing from the list, or a listed one that the tile lacks,
# stops the stage.
set listed [dict create]
set pin_file [open $::env(TILE_SOUTH_PINS)]
foreach line [split [read $pin_file] \n] {
  if {[regexp {^S\s+\d+\s+(\S+)\s+\S+\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> name layer x y]} {
    dict set listed $name [list $layer $x $y]
  }
}
close $pin_file

set south [lsort [dict get $edges south]]
if {$south ne [lsort [dict keys $listed]]} {
  error "tile_pins: the south ports differ from the pin list $::env(TILE_SOUTH_PINS)"
}

# Each pin is the layer's width across and its length along the edge normal,
# as the pin placer draws them.
set width  [expr {$::env(TILE_PIN_WIDTH)}]
set length [expr {$::env(TILE_PIN_LENGTH)}]
foreach name $south {
  lassign [dict get $listed $name] layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
}
puts "Pins placed: [llength $south] south-edge pins from $::env(TILE_SOUTH_PINS)"

# The register-file and key-stream pins were placed with their stations
# before global placement, so the pin placer finds every pin fixed.
