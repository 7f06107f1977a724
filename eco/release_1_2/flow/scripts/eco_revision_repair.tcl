# =============================================================================
# eco_revision_repair.tcl
# Repair round of the revision 2 ECO on extracted parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_patch.odb

set block [ord::get_db_block]

# Parasitics before and after the constraints, as in the release's ECO, so
# that the port budgets count from the loaded tree.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# -----------------------------------------------------------------------------
# Timing of the changed cones
# -----------------------------------------------------------------------------

# The registers that the patch added or rewired, and every pin of the
# cells that it added
set registers {}
set added {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] \n] {
  if {[regexp {^eco_(register|reconnect) \{([^\}]+)\}} $line -> kind name]} {
    lappend registers $name
    if {$kind eq "register"} {
      lappend added $name
    }
  }
}
close $patch
set eco_pins {}
set ends {}
foreach name $registers {
  lappend ends "$name/D"
  lappend eco_pins "$name/D" "$name/QN"
}

# The scan hops into and out of each new register are new paths too.
foreach name $added {
  lappend ends "$name/SI"
  foreach iterm [[[[$block findInst $name] findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend ends [$iterm getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match {eco_cell_*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend eco_pins [$iterm getName]
      }
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -to [get_pins $ends] -digits 1 -format end -group_path_count 20
report_checks -path_delay min -to [get_pins $ends] -digits 1 -format end -group_path_count 20

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only the changed cones are repaired: the rest of the tile keeps the
# release's repairs. An end of a changed cone under the hold margin gets a
# delay cell at its input, and a net of the cones over the slew limit stops
# the round.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1.0}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]
set delayed 0
foreach pin $ends {
  set hold [get_property [get_pins $pin] slack_min]
  set setup [get_property [get_pins $pin] slack_max]
  puts [format "ECO end %-60s setup %7.1f hold %6.1f" $pin $setup $hold]
  if {$setup < $setup_margin} {
    error "ECO repair: $pin keeps $setup ps of setup, under the margin of $setup_margin ps"
  }
  if {$hold < $hold_margin} {
    incr delayed
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [get_pins $pin] \
      -buffer_name eco_hold_buffer -net_name eco_hold_net
  }
}

# A net that the cones reuse can now reach a far new load. Where its pins
# go over the slew limit, a buffer at the driver takes the new loads.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set buffered 0
set nets [dict create]
foreach pin $eco_pins {
  dict set nets [[[$block findITerm $pin] getNet] getName] 1
}
foreach net [dict keys $nets] {
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets $net]] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst <= $::env(ECO_SLEW_LIMIT)} {
    continue
  }
  set driver ""
  set new_loads {}
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match {eco_cell_*} [[$iterm getInst] getName]]} {
      lappend new_loads [get_pins [$iterm getName]]
    }
  }
  if {$driver eq "" || ![llength $new_loads] || [string match {eco_cell_*} [$driver getName]]} {
    error "ECO repair: net $net of the changed cones reaches [format %.1f $worst] ps of slew, and no new load can be split off"
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $new_loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  puts [format "ECO slew: %s at %.1f ps, its %d new loads behind a buffer at %s" $net $worst [llength $new_loads] [$driver getName]]
  incr buffered
}
puts "ECO repair: $delayed delay cells and $buffered slew buffers"

# Delay cells take fill runs beside where they were put. A resized cell
# would have to move, so none is allowed.
source $::env(ECO_PLACE_TCL)
set targets {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend targets $inst [$inst getLocation]
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
if {[llength $resized]} {
  error "ECO repair: [llength $resized] cells resized, such as [lrange $resized 0 4]"
}
eco_legalize $targets
check_placement

set touched [dict create]
foreach {inst location} $targets {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO repair: [expr {[llength $targets] / 2}] buffers added, [dict size $touched] nets rerouted"

# -----------------------------------------------------------------------------
# Route and save
# -----------------------------------------------------------------------------

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_route_drc.rpt -verbose 1
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
