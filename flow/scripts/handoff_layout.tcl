# =============================================================================
# handoff_layout.tcl
# Hand-off abstract and netlists of a routed level
# =============================================================================

set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_ODB)

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Netlists without the cells that carry no signal (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
