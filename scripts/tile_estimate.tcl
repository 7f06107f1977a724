# =============================================================================
# tile_estimate.tcl
# Netlist and estimated parasitics of a placed tile
# =============================================================================

set_thread_count 4

foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog -remove_cells $::env(ESTIMATE_PHYSICAL) $::env(ESTIMATE_NETLIST)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
