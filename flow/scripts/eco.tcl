# =============================================================================
# eco.tcl
# Port buffers, slew and hold repair on a routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# Project constraints with the scan enable free, so that shift paths get
# their hold repair too, on the routed parasitics of each corner. The port
# budgets count from the mean clock arrival when the constraints are read,
# so the parasitics come first: read before them, the budgets counted from
# an unloaded tree, and sign-off read station inputs 10 ps worse in hold
# than the repair had left them. The parasitics are read again after the
# constraints, which drop the port loads.
set eco_spef $::env(ECO_SOURCE)/6_final.spef
if {[env_var_exists_and_non_empty ECO_SPEF]} {
  set eco_spef $::env(ECO_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set ::block $block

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
set ports {}
if {[env_var_equals ECO_PORT_REPAIR 1]} {
  set ports [all_inputs -no_clocks]
}
foreach port $ports {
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
# Slew
# -----------------------------------------------------------------------------

# A few single-strength scan flops of the output buffer drive a load across
# the station, over the cells' slew limit at the slow corner. A general slew
# repair also buffered the coefficient outputs and cost them setup, so only
# the drivers of the violating nets change: each takes the next stronger size
# of its own cell, and a driver without one gets a buffer at its output.

# Nets with a pin over its slew limit at a corner, read from the report
proc slew_nets {corner round} {
  set file $::env(REPORTS_DIR)/eco_slew_${corner}_$round.rpt
  report_check_types -max_slew -violators -corner $corner -digits 1 > $file
  set nets [dict create]
  set f [open $file]
  foreach line [split [read $f] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL"} {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO slew: pin $name of $file not found"
      }
      set net [$bterm getNet]
    } else {
      set net [$iterm getNet]
    }
    dict set nets [$net getName] $net
  }
  close $f
  return $nets
}

# The smallest cell of the same function and threshold voltage with more area
proc stronger {master} {
  if {![regexp {^(.*?)x(?:[0-9]+|p[0-9]+)(?:p[0-9]+)?f?(_ASAP7_75t_[A-Z]+)$} $master -> stem vt]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells $master] 0] area]
  set best ""
  set best_area 0
  foreach cell [get_lib_cells -quiet ${stem}x*$vt] {
    set name [get_name $cell]
    if {![regexp "^${stem}x(\\d+|p\\d+)(p\\d+)?f?${vt}\$" $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

# The routed parasitics of a net stay with it through the ECO, so a net that
# got a buffer still reads its old slew here; it is buffered once only.
set ::slew_buffered [dict create]

proc repair_slew {label} {
  set sized 0
  set buffered 0
  for {set round 1} {$round <= 3} {incr round} {
    set nets [slew_nets slow ${label}_$round]
    puts "ECO slew ($label, round $round): [dict size $nets] nets over ECO_SLEW_LIMIT at the slow corner"
    set changes 0
    dict for {name net} $nets {
      if {[dict exists $::slew_buffered $name]} {
        continue
      }
      set driver [lindex [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {set iterm} else continue
      }] 0]
      if {$driver eq ""} {
        puts "ECO slew: net $name is driven by a port"
        dict set ::slew_buffered $name 1
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set cell [stronger $master]
      if {$cell ne ""} {
        # A key-stream repeater is dont_touch against repairs, not against
        # this deliberate sizing.
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] $cell
        $inst setDoNotTouch $kept
        puts "ECO slew: [$inst getName] $master -> $cell"
        incr sized
      } else {
        # The buffer starts beside the driver and drives the long wire.
        set pins [lmap iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {get_pins [$iterm getName]} else continue
        }]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $pins \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_slew_buffer -net_name eco_slew_net
        puts "ECO slew: buffer after [$inst getName] ($master) on $name"
        dict set ::slew_buffered $name 1
        incr buffered
      }
      incr changes
    }
    if {!$changes} {
      break
    }
  }
  puts "ECO slew ($label): $sized drivers sized up, $buffered buffers added"
}

# Sign-off extracts more wire capacitance than the router's estimate here:
# the worst pin read 441 ps in this session and 483 ps at sign-off. The
# repair therefore aims below the cells' limit, at ECO_SLEW_LIMIT.
set slew_repair [env_var_exists_and_non_empty ECO_SLEW_LIMIT]
if {$slew_repair} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  repair_slew before_hold
}

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty ECO_HOLD_TCL]} {
  source $::env(ECO_HOLD_TCL)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Hold buffers on long wires may break the slew limit in their turn.
if {$slew_repair} {
  repair_slew after_hold
  slew_nets fast after_hold
}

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
# A base keeps its constraints as 6_final.sdc, an earlier ECO round as 6_1_fill.sdc.
set source_sdc $::env(ECO_SOURCE)/6_final.sdc
if {![file exists $source_sdc]} {
  set source_sdc $::env(ECO_SOURCE)/6_1_fill.sdc
}
file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
