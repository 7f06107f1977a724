# =============================================================================
# extract.tcl
# Parasitics of one level from its routed DEF
# =============================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's cut resistances, which the technology LEF leaves out
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

# The kit's extraction rules hold one process model, which serves every
# corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
