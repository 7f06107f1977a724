# =============================================================================
# handoff_extract.tcl
# Hand-off parasitics of one level from its final DEF
# =============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The kit's cut resistances, which the technology LEF leaves out
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(HANDOFF_CUT_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

# The kit's extraction rules hold one process model, which serves every
# corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
