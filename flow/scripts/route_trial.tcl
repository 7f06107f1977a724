# =============================================================================
# route_trial.tcl
# Trial global route of a saved stage
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_STAGE).odb $::env(TRIAL_STAGE).sdc

# The layer capacities of the global-route step, so that a trial shows what
# that step will meet. Nothing is kept.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -verbose {*}$::env(TRIAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(TRIAL_STAGE)_trial_congestion.rpt
