# =============================================================================
# lane_cts_prepare.tcl
# Clock wire values and SRAM clock pins before the tree
# =============================================================================

# The platform's clock wire value is 51 ohm/um, while the clock is routed on
# M4 and M5 at about 20.
set_wire_rc -clock -layer M4

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here and
# hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
    }
  }
  if {$source eq ""} {
    error "lane_cts_prepare: the clock of [$inst getName] has no driving cell"
  }
  dict set ::sram_clock_sources [$inst getName] $source
  $clock_pin disconnect
}
puts "SRAM clock pins taken off the tree: [dict size $::sram_clock_sources]"

# -----------------------------------------------------------------------------
# Clock gate
# -----------------------------------------------------------------------------

# The gate stays where placement put it, beside the clock pin. Free, the
# builder may move it to the middle of its registers and put two root
# buffers ahead of it, which cost about 60 ps. The tree below it is built
# here, before the builder runs.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

source $::env(LANE_CLOCK_TREE_TCL)
