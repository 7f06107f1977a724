# =============================================================================
# scan_restitch.tcl
# Scan chains reordered by clock leaf after the tree
# =============================================================================

# The chains were stitched by location before the tree, so a stitch often
# joins flops of two leaves, and the capturing flop may be clocked later
# than the launching one. Each chain keeps its flops and ports, and its
# flops are taken leaf by leaf in the order of the first stitch, latest
# clock first within a leaf, so that a stitch inside a leaf never runs into
# a later clock.
set block [ord::get_db_block]
set restitch_scene fast

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# A buffer that repair put on a stitch: one input, one output
proc buffer_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return [lindex $inputs 0]
  }
  return ""
}

# Source of a net through buffers: {flop INST} or {port BTERM} or {}
proc stitch_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    set input [buffer_input $inst]
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc rising_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan_restitch: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Nets nothing reads go, with the buffers that drove them.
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
    if {$driver eq "" || [buffer_input $driver] eq ""} {
      return
    }
    set next [[buffer_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

# The flop that each flop's scan input comes from, and the flop fed by each
# scan input port
set follower [dict create]
set head     [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [stitch_source [[$inst findITerm SI] getNet]]
  if {[lindex $source 0] eq "flop"} {
    dict set follower [[lindex $source 1] getName] $inst
  } elseif {[lindex $source 0] eq "port"} {
    dict set head [[lindex $source 1] getName] $inst
  }
}

set report {}
set moved_stitches 0
foreach spec $::env(SCAN_CHAINS) {
  lassign $spec clock first count
  for {set index $first} {$index < $first + $count} {incr index} {
    set port "scan_in\[$index\]"
    if {![dict exists $head $port]} {
      error "scan_restitch: no flop behind $port"
    }
    set members {}
    set inst [dict get $head $port]
    while {1} {
      lappend members $inst
      if {![dict exists $follower [$inst getName]]} {
        break
      }
      set inst [dict get $follower [$inst getName]]
    }
    set last_flop [lindex $members end]

    # The last flop stays last, because the buffers between it and the scan
    # output may also drive its functional loads.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set source [stitch_source [$scan_out getNet]]
    if {[lindex $source 0] ne "flop" || [[lindex $source 1] getName] ne [$last_flop getName]} {
      error "scan_restitch: scan_out\[$index\] is not reached from [$last_flop getName]"
    }

    # Leaves in the order of the first stitch, latest clock first in each
    set leaves {}
    foreach inst [lrange $members 0 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set pin  [get_pins "[$inst getName]/CLK"]
      dict lappend leaves $leaf [list [rising_arrival $pin $restitch_scene] $inst]
    }
    set order {}
    dict for {leaf entries} $leaves {
      foreach entry [lsort -real -decreasing -index 0 $entries] {
        lappend order [lindex $entry 1]
      }
    }
    lappend order $last_flop

    # Stitch again: the head net feeds the first flop and each flop's
    # output the next.
    set previous [[[lindex $members 0] findITerm SI] getNet]
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    for {set i 0} {$i < [llength $order]} {incr i} {
      set inst [lindex $order $i]
      [$inst findITerm SI] connect $previous
      if {$inst ne [lindex $members $i]} {
        incr moved_stitches
      }
      set previous [[$inst findITerm QN] getNet]
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_unread $net
      }
    }
    lappend report [format "%-12s chain %3d  %4d flops  %3d leaves" $clock $index [llength $order] [dict size $leaves]]
  }
}

puts "Scan chains reordered by leaf, $moved_stitches flops in new places:"
puts [join $report \n]
