# =============================================================================
# lane_macros.tcl
# SRAM placement and pin escape blockages of the lane
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 6} {
  error "lane_macros: expected 6 SRAMs, found [llength $srams]"
}

set master [[lindex $srams 0] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set gap    $::env(SRAM_GAP)

# -----------------------------------------------------------------------------
# Slots
# -----------------------------------------------------------------------------

# Five SRAMs stand unturned along the north edge, each with its pin edge
# (west) facing a gap. The sixth stands on the west edge below them, flipped
# so that its pins face east. Each slot is {x y orientation pin_edge_x}.
set row_bottom [expr {$core_top - $height}]
set slots {}
for {set i 0} {$i < 5} {incr i} {
  set x [expr {$core_left + $gap + $i * ($width + $gap)}]
  lappend slots [list $x $row_bottom R0 $x]
}
set row_right [expr {$core_left + 5 * ($width + $gap)}]
if {$row_right > $core_right} {
  error [format "lane_macros: the SRAM row needs %.2f um, the core is %.2f um wide" \
           [expr {$row_right - $core_left}] [expr {$core_right - $core_left}]]
}

set west_bottom [expr {$row_bottom - $gap - $height}]
lappend slots [list $core_left $west_bottom MY [expr {$core_left + $width}]]

# Slots are filled nearest the pin corner (south-east) first, measured to
# the middle of each pin edge.
set ranked {}
foreach slot $slots {
  lassign $slot x y orientation pin_x
  set distance [expr {hypot($core_right - $pin_x, $y + $height / 2 - $core_bottom)}]
  lappend ranked [list $distance $slot]
}
set ranked [lsort -real -index 0 $ranked]

# -----------------------------------------------------------------------------
# Order of the SRAMs
# -----------------------------------------------------------------------------

# SRAM_ORDER lists name patterns, the banks to sit nearest the pins first.
set names   [lsort -dictionary [lmap inst $srams {$inst getName}]]
set ordered {}
foreach pattern [concat $::env(SRAM_ORDER) *] {
  foreach name $names {
    if {$name ni $ordered && [string match $pattern $name]} {
      lappend ordered $name
    }
  }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

foreach name $ordered entry $ranked {
  lassign [lindex $entry 1] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "SRAM %-40s %-3s at %8.3f %8.3f" $name $orientation \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Pin escape blockages
# -----------------------------------------------------------------------------

# Cells are kept out of the channel below the west end of the row, where the
# westmost SRAM's wires turn east, and out of the strip that the flipped
# SRAM's pins face. Soft blockages still admit buffers in detailed placement.
proc soft_blockage {block dbu left bottom right top} {
  set blockage [odb::dbBlockage_create $block \
                  [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
                  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

set west_right [expr {$core_left + $width}]
soft_blockage $block $dbu $core_left [expr {$row_bottom - $gap}] \
  [expr {$west_right + $gap}] $row_bottom
soft_blockage $block $dbu $west_right $west_bottom \
  [expr {$west_right + $gap}] [expr {$west_bottom + $height}]
