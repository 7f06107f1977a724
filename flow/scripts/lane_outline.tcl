# =============================================================================
# lane_outline.tcl
# Square lane outline from the synthesized area
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Synthesized area
# -----------------------------------------------------------------------------

set cell_area  0.0
set sram_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin      $::env(CORE_MARGIN)
set core_side   [expr {sqrt(($cell_area + $sram_area) / $utilization)}]

# A flipped lane keeps its pins on the tile's 48 nm M4 and M5 tracks only if
# its side is an odd multiple of 24 nm, so the side is rounded up to one.
set side_nm  [expr {int(ceil(($core_side + 2 * $margin) * 1000.0))}]
set side_nm  [expr {48 * int(ceil(($side_nm - 24) / 48.0)) + 24}]
set die_side [expr {$side_nm / 1000.0}]

set ::env(DIE_AREA)  [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_side - $margin}] [expr {$die_side - $margin}]]
unset ::env(CORE_UTILIZATION)

puts [format "Lane outline: cells %.1f um2, SRAMs %.1f um2, core %.2f um at %.0f%%, die %.3f um square" \
        $cell_area $sram_area $core_side [expr {$utilization * 100}] $die_side]
