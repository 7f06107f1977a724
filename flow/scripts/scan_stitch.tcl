# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Scan flops of each clock
# -----------------------------------------------------------------------------

# SCAN_CHAINS holds {clock first_chain chain_count} for each clock. A flop
# belongs to the clock that all_registers finds at its clock pin.
proc scan_flops {block clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

# Flops are walked in horizontal bands, two bands per chain, alternating
# left to right and right to left, and the walk is cut into equal chains.
# Tcl sorts are stable, so the second sort keeps the order within a band.
proc walk_order {flops band_count die} {
  set bottom [$die yMin]
  set band_height [expr {max(1, ([$die yMax] - $bottom) / $band_count)}]
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($band_count - 1, ($y - $bottom) / $band_height)}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend located [list $band $key $inst]
  }
  set located [lsort -integer -index 1 $located]
  set located [lsort -integer -index 0 $located]
  return [lmap entry $located {lindex $entry 2}]
}

# -----------------------------------------------------------------------------
# Unread drivers
# -----------------------------------------------------------------------------

# A net that nothing reads goes with its driver, and so on back through
# single-input drivers such as buffers.
proc remove_unread {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set inputs {}
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] > 1} {
        return
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] ? [lindex $inputs 0] : "NULL"}]
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set max_length $::env(SCAN_MAX_LENGTH)
set report {}

foreach spec $::env(SCAN_CHAINS) {
  lassign $spec clock first count
  set flops [scan_flops $block $clock]
  set total [llength $flops]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $max_length} {
    error "scan_stitch: $total flops on $clock need chains of $length, over $max_length"
  }

  set order [walk_order $flops [expr {2 * $count}] $die]

  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set index   [expr {$first + $chain}]
    if {![llength $members]} {
      error "scan_stitch: chain $index on $clock has no flops"
    }

    # A chain must not end on the first stage of a synchronizer, whose
    # output the crossing check takes as metastable. The last flop is
    # swapped with the nearest earlier flop that is not one.
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![regexp {(^|[./])stage1([^0-9A-Za-z_]|$)} [[lindex $members $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      error "scan_stitch: chain $index holds only synchronizer first stages"
    }
    if {$i != $last} {
      set tail [lindex $members $i]
      set members [lreplace $members $i $i [lindex $members $last]]
      set members [lreplace $members $last $last $tail]
    }

    # Scan input, flop to flop, scan output
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
    }

    set previous [$scan_in getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The scan output was tied low in the RTL. Its old driver, a tie cell
    # with or without buffers, is removed once nothing reads it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unread $tied

    lappend report [format "%-12s chain %3d  %4d flops" $clock $index [llength $members]]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "Scan chains:"
puts [join $report \n]
