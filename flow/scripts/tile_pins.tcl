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
# Places along the edges
# -----------------------------------------------------------------------------

# Every pin keeps its edge, order and place along its edge from the release
# that the tile follows, read from that release's pin list (edge, order, pin,
# direction, layer, centre), so that the chain's wiring to the tile stays
# where it was. Across the edge the pin stands at this outline's boundary. A
# port missing from the list, or a listed one that the tile lacks, stops the
# stage.
set listed [dict create]
set pin_file [open $::env(TILE_PIN_LIST)]
foreach line [split [read $pin_file] \n] {
  if {[regexp {^([NESW])\s+\d+\s+(\S+)\s+\S+\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> side name layer x y]} {
    dict set listed $name [list $side $layer $x $y]
  }
}
close $pin_file

set expected {N north E east S south W west}
foreach {side edge} $expected {
  set names [lsort [dict get $edges $edge]]
  set listed_names [lsort [dict keys [dict filter $listed script {name place} {
    expr {[lindex $place 0] eq $side}
  }]]]
  if {$names ne $listed_names} {
    error "tile_pins: the $edge ports differ from the pin list $::env(TILE_PIN_LIST)"
  }
}

# Each pin is the layer's width across and its length along the edge normal,
# as the pin placer draws them.
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set right  [expr {[$die xMax] / double($dbu)}]
set top    [expr {[$die yMax] / double($dbu)}]
set width  [expr {$::env(TILE_PIN_WIDTH)}]
set length [expr {$::env(TILE_PIN_LENGTH)}]
set inset  [expr {$length / 2}]

dict for {name place} $listed {
  lassign $place side layer x y
  switch $side {
    N { set location [list $x [expr {$top - $inset}]];   set size [list $width $length] }
    S { set location [list $x $inset];                   set size [list $width $length] }
    E { set location [list [expr {$right - $inset}] $y]; set size [list $length $width] }
    W { set location [list $inset $y];                   set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
puts "Pins placed: [dict size $listed] pins from $::env(TILE_PIN_LIST)"
