# =============================================================================
# write_def.tcl
# DEF copy of a saved stage database
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(DEF_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def
