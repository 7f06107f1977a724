# =============================================================================
# eco_revision.tcl
# Revision 2 register cones copied into the routed tile
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Starting point
# -----------------------------------------------------------------------------

# Every start cell is locked where it stands, so only the new cells move.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist change
# -----------------------------------------------------------------------------

set new_insts {}
set new_registers {}
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name not found"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name not found"
  }
  return $inst
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_gate {name master pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    set net [find_net $net]
    [$cell findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_insts $cell
}

# A new register becomes the scan flop of its master, as the flow's swap
# makes it, and keeps the list of registers whose clock leaf it may share.
# The database keeps the brackets of a flat register name escaped, as the
# netlist reader left them in the other registers' names, so that the
# extraction's names map back onto it.
proc eco_register {name master d qn references} {
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    error "ECO: register $name has no scan twin ($master)"
  }
  set name [string map {[ \\[ ] \\]} $name]
  set cell [odb::dbInst_create $::block [$::db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"] $name]
  [$cell findITerm D] connect [find_net $d]
  [$cell findITerm QN] connect [find_net $qn]
  touch [find_net $d]
  touch [find_net $qn]
  lappend ::new_insts $cell
  lappend ::new_registers [list $cell $references]
}

proc eco_reconnect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch [find_net $net]
}

set removed 0
proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

source $::env(ECO_PATCH)

# Nets left with no pins by the removals
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "ECO netlist: [llength $new_insts] cells added, $removed removed"

# -----------------------------------------------------------------------------
# Start places
# -----------------------------------------------------------------------------

# A new cell starts at the mean of the other pins on its nets. Cells of a
# chain of new gates take each other's places over a few rounds.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set place [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach cell $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $cell} {
          continue
        }
        if {[dict exists $place [$owner getName]]} {
          lassign [dict get $place [$owner getName]] x y
        } elseif {[lsearch -exact $new_insts $owner] >= 0} {
          continue
        } else {
          lassign [pin_point $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set place [$cell getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach cell $new_insts {
  if {![dict exists $place [$cell getName]]} {
    error "ECO: no start place for [$cell getName]"
  }
  lassign [dict get $place [$cell getName]] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Clock leaf and scan chain of each new register
# -----------------------------------------------------------------------------

# The nearest reference register gives its clock leaf and scan enable, and
# the new register joins its chain right ahead of it, where a flop of the
# same leaf drove the reference. Both new scan hops then stay on one leaf,
# with no clock skew against their hold. Each leaf takes one new register
# at most, because every added load comes late to the leaf's other sinks and
# takes hold slack from the paths they capture.
set chain_inserts {}
set leaves_taken [dict create]
foreach entry $new_registers {
  lassign $entry cell references
  lassign [dict get $place [$cell getName]] x y
  set candidates {}
  foreach name $references {
    set reference [$block findInst $name]
    if {$reference eq "NULL"} {
      continue
    }
    lassign [$reference getLocation] rx ry
    lappend candidates [list [expr {abs($rx - $x) + abs($ry - $y)}] $reference]
  }
  set joined 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set reference [lindex $candidate 1]
    set leaf [[$reference findITerm CLK] getNet]
    if {[dict exists $leaves_taken [$leaf getName]]} {
      continue
    }
    set scan_in [$reference findITerm SI]
    set input [$scan_in getNet]
    set previous ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq "" || [$previous findITerm SI] eq "NULL"
        || [[$previous findITerm CLK] getNet] ne $leaf} {
      continue
    }
    [$cell findITerm CLK] connect $leaf
    dict set leaves_taken [$leaf getName] 1
    [$cell findITerm SE] connect [[$reference findITerm SE] getNet]
    $scan_in disconnect
    $scan_in connect [[$cell findITerm QN] getNet]
    [$cell findITerm SI] connect $input
    touch $input
    touch [[$cell findITerm CLK] getNet]
    touch [[$cell findITerm SE] getNet]
    lappend chain_inserts "[$cell getName] between [$previous getName] and [$reference getName], clock [$leaf getName]"
    set joined 1
    break
  }
  if {!$joined} {
    error "ECO: no reference register with a scan predecessor on its leaf for [$cell getName]"
  }
}
foreach line $chain_inserts {
  puts "ECO scan: $line"
}

# The chains of the top, traced from their inputs through buffers, give the
# stitch report of the changed layout in the flow's format.
set clock_of [dict create]
set report [open $::env(ECO_STITCH_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*(\S+)\s+chain\s+(\d+)\s+\d+ flops} $line -> clock index]} {
    dict set clock_of $index $clock
  }
}
close $report
# The next flop of a chain is reached through buffers and inverters, which
# may also drive other logic, so each of them is searched up to ten deep.
proc next_scan_output {net} {
  set frontier [list $net]
  for {set depth 0} {$depth <= 10 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach load [$current getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
          return [[[$load getInst] findITerm QN] getNet]
        }
      }
      foreach load [$current getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "A"
            && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $following
  }
  return "NULL"
}

puts "Scan chains:"
foreach index [lsort -integer [dict keys $clock_of]] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  while {$net ne "NULL"} {
    set net [next_scan_output $net]
    if {$net ne "NULL"} {
      incr flops
    }
  }
  puts [format "%-12s chain %3d %5d flops" [dict get $clock_of $index] $index $flops]
}

# -----------------------------------------------------------------------------
# Legal places
# -----------------------------------------------------------------------------

source $::env(ECO_PLACE_TCL)
set targets {}
foreach cell $new_insts {
  lappend targets $cell [dict get $place [$cell getName]]
}
eco_legalize $targets

set moved 0
foreach cell $new_insts {
  lassign [dict get $place [$cell getName]] x y
  lassign [$cell getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts "ECO place: largest move from a start place [ord::dbu_to_microns $moved] um"
check_placement

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

foreach cell $new_insts {
  foreach iterm [$cell getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO route: [dict size $touched] nets rerouted"

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_revision_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_revision_route_drc.rpt -verbose 1
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_eco_patch.odb
write_def $::env(RESULTS_DIR)/5_eco_patch.def
