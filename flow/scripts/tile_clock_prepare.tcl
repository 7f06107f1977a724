# =============================================================================
# tile_clock_prepare.tcl
# Station regions released before the clock tree
# =============================================================================

# The station regions hold the port registers in the edge strips through
# placement. They also keep every other cell out, so the tree's leaves for
# the strips stood outside them, on long wires with slow edges. The regions
# are released once the stations are placed, and the tree puts its leaves
# among the registers.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
puts "Station regions released: $released"

# Own trunk of the core clock, where the flow builds one
if {[env_var_exists_and_non_empty CLOCK_TRUNK_TCL]} {
  source $::env(CLOCK_TRUNK_TCL)
}
