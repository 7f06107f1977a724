# =============================================================================
# synth.tcl
# Synthesis of one level to an ASAP7 netlist
# =============================================================================

set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_NETLIST)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# The first library sets the time unit (ps), so the SRAM view comes last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the scan swap finds a
# DFFHQN for every register and the equivalence check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set read_args [list -top $top -library_dir $::env(SYNTH_RTL_DIR)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_args -blackbox $module
}
read_rtl {*}$read_args {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

# The inner stages go beside the netlist. They guide the equivalence
# checker's search and leave the netlist as it is.
synthesize -stages [file join [file dirname $netlist] stages]
report_results
report_cell_usage
write_netlist $netlist
