# =============================================================================
# scan_check.tcl
# Scan chains traced from port to port
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

# The scan input pins that a net reaches, through any buffers and inverters
# that repair has put on it, and whether it reaches the given port.
proc scan_loads {net port} {
  set found {}
  set reaches_port 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set reaches_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $reaches_port]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set faults {}
set seen   {}
set report {}

foreach spec $::env(SCAN_CHAINS) {
  lassign $spec clock first count
  set domain {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] 1
  }

  for {set index $first} {$index < $first + $count} {incr index} {
    set port  "scan_out\[$index\]"
    set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
      lassign [scan_loads $net $port] loads reaches_port
      if {[llength $loads] > 1} {
        lappend faults "chain $index forks after [llength $chain] flops"
        break
      }
      if {![llength $loads]} {
        if {!$reaches_port} {
          lappend faults "chain $index stops after [llength $chain] flops"
        }
        break
      }
      set flop [lindex $loads 0]
      set name [$flop getName]
      if {[dict exists $seen $name]} {
        lappend faults "chain $index meets $name a second time"
        break
      }
      dict set seen $name 1
      if {![dict exists $domain $name]} {
        lappend faults "chain $index holds $name of another clock"
      }
      lappend chain $name
      set net [[$flop findITerm QN] getNet]
    }

    if {[llength $chain] > $::env(SCAN_MAX_LENGTH)} {
      lappend faults "chain $index holds [llength $chain] flops"
    }
    if {[regexp {(^|[./])stage1([^0-9A-Za-z_]|$)} [lindex $chain end]]} {
      lappend faults "chain $index ends on [lindex $chain end]"
    }
    lappend report [format "%-12s chain %3d  %4d flops" $clock $index [llength $chain]]
  }
}

# -----------------------------------------------------------------------------
# Flops left out
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    lappend faults "[$inst getName] is on no chain"
  }
}

puts [join $report \n]
if {[llength $faults]} {
  error "scan_check: [llength $faults] faults, such as [lrange $faults 0 4]"
}
puts "Scan check: [dict size $seen] flops on [llength $report] chains, no faults"
