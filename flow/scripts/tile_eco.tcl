# =============================================================================
# tile_eco.tcl
# Port buffers and hold repair on the routed tile
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# Project constraints with the scan enable free, so that shift paths get
# their hold repair too, on the routed parasitics of each corner
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Starting point
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set ::before [dict create]
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Timing repair in the flow moved some loads of the AHB address inputs ahead
# of their port buffers. Sign-off wants a buffer between each switching port
# and its logic, so those loads go back behind the buffer, and a port with
# no buffer gets one.
set moved_loads 0
set new_buffers 0
set rewired [dict create]
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffer ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$buffer eq "" && [string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set buffer [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  if {$buffer eq ""} {
    set name [get_full_name $port]
    set pins [lmap iterm $loads {get_pins [$iterm getName]}]
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $pins \
      -buffer_name eco_port_buffer -net_name eco_port_net
    incr new_buffers
    continue
  }
  set output [[$buffer findITerm Y] getNet]
  dict set rewired [$net getName] $net
  dict set rewired [$output getName] $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
    incr moved_loads
  }
}
puts "ECO port buffers: $moved_loads loads moved behind their buffers, $new_buffers buffers added"

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# -----------------------------------------------------------------------------
# Legal places for new and resized cells only
# -----------------------------------------------------------------------------

proc changed {inst} {
  set name [$inst getName]
  if {![dict exists $::before $name]} {
    return 1
  }
  lassign [dict get $::before $name] location master
  expr {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master}
}

foreach inst [$block getInsts] {
  if {![changed $inst] && [$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[changed $inst]} {
    lappend touched $inst
  } elseif {[dict exists $::before $name]} {
    $inst setPlacementStatus [lindex [dict get $::before $name] 2]
  }
}

# Wires of every net whose pins were added, moved or resized
set nets $rewired
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] cells placed or resized, [dict size $nets] nets rerouted"

# -----------------------------------------------------------------------------
# Route, fill and save
# -----------------------------------------------------------------------------

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
