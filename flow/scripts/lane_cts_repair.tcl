# =============================================================================
# lane_cts_repair.tcl
# SRAM clock pins, port budgets and repair after the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Inverters between the source and a net, or -1 if the net does not descend
# from the source through buffers and inverters alone.
proc inversions_from {net source} {
  set count 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return -1
    }
    if {[$driver getName] eq $source} {
      return $count
    }
    if {![clock_buffer $driver]} {
      return -1
    }
    if {[string match "*INV*" [[$driver getMaster] getName]]} {
      incr count
    }
    set net [[input_iterm $driver] getNet]
  }
}

# -----------------------------------------------------------------------------
# Leaf drivers of the register tree
# -----------------------------------------------------------------------------

set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && $driver ne "NULL" && [clock_buffer $driver]} {
    lappend leaves $driver
  }
}
puts "Leaf drivers of the register tree: [llength $leaves]"

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, fed from the net of the nearest leaf
# buffer, so that its clock pin sits at the depth of the registers. The
# clock pins of the north row lie at the top of a channel without rows, so
# the buffer stands at the mouth of the channel and drives about 44 um of
# wire. That wire is drawn at twice the width and spacing to keep the slew
# at the pin under the limit.
create_ndr -name sram_clock -width {M4:M5 *2} -spacing {M4:M5 *2}

set sram_clock_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set core_top [[$block getCoreArea] yMax]
set half_gap [expr {$::env(SRAM_GAP) * $dbu / 2}]

dict for {name source} $::sram_clock_sources {
  set sram      [$block findInst $name]
  set box       [$sram getBBox]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    if {![string match "BUF*" [[$leaf getMaster] getName]]} {
      continue
    }
    if {[inversions_from [[input_iterm $leaf] getNet] $source] != 0} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "lane_cts_repair: no leaf of the register tree for $name"
  }

  if {[$box yMax] >= $core_top} {
    set x [expr {$pin_x - $half_gap}]
    set y [expr {[$box yMin] - $half_gap}]
  } elseif {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$pin_x + $half_gap}]
    set y $pin_y
  } else {
    set x [expr {$pin_x - $half_gap}]
    set y $pin_y
  }

  set buffer_name "sram_clock_buffer_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set buffer [odb::dbInst_create $block $sram_clock_master $buffer_name]
  set net    [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  [input_iterm $buffer] connect [[input_iterm $best] getNet]
  [output_iterm $buffer] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  assign_ndr -ndr sram_clock -net [$net getName]
  puts [format "SRAM %-30s fed beside %s" $name [$best getName]]
}

detailed_placement

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
