# =============================================================================
# check_floorplan.tcl
# Floorplan and scan rules of a placed level
# =============================================================================

set level [expr {[info exists ::env(FLOORPLAN_LEVEL)] ? $::env(FLOORPLAN_LEVEL) : "lane"}]
if {$level ni {lane tile}} {
  puts "FAIL  setup: FLOORPLAN_LEVEL is $level, not lane or tile"
  exit 2
}
set results build/ntt_$level/results/asap7/ntt_$level/base

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set def_file     [setting FLOORPLAN_DEF     $results/3_3_place_gp.def]
set netlist_file [setting FLOORPLAN_NETLIST build/ntt_$level/synth/ntt_$level.v]
set config_file  [setting FLOORPLAN_CONFIG  flow/ntt_$level/config.mk]
set lane_lef     [setting FLOORPLAN_LANE_LEF build/ntt_lane/results/asap7/ntt_lane/base/ntt_lane.lef]

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

set lane_utilization     52.0
set utilization_margin   1.0
set sram_gap             6.0
set edge_margin          1.0
set lane_halo            2.0
set tile_halo            1.0
set pin_cluster          27.0
set tile_strip           12.0
set channel_least        11.9
set channel_most         12.0
set chain_longest        1000
set lane_chains          12
set tile_chains          12
set lane_top_layer       M5
set tile_top_layer       M7

# Outlines fixed at RTL freeze, from the frozen RTL's synthesis at 52% and
# from the lanes, channels and strips
set frozen_side [dict create lane 137.448 tile 460.296]

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

set failures 0

proc verdict {rule passed text} {
  if {$passed} {
    puts [format "PASS  %-18s %s" $rule $text]
  } else {
    puts [format "FAIL  %-18s %s" $rule $text]
    incr ::failures
  }
}

proc few {items} {
  set shown [lrange $items 0 3]
  if {[llength $items] > 4} {
    lappend shown "and [expr {[llength $items] - 4}] more"
  }
  return [join $shown ", "]
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7/lef
set lefs [list $platform/asap7_tech_1x_201209.lef \
              $platform/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/asap7sc7p5t_28_R_1x_220121a.lef \
              $platform/fakeram_256x64.lef]
if {$level eq "tile"} {
  lappend lefs $lane_lef
}

foreach file [concat $lefs [list $def_file $config_file]] {
  if {![file readable $file]} {
    puts "FAIL  setup: cannot read $file"
    exit 2
  }
}

foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_microns $die]  die_left  die_bottom  die_right  die_top
lassign [box_microns $core] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Frozen outline
# -----------------------------------------------------------------------------

set frozen [dict get $frozen_side $level]
set width  [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
verdict frozen_outline [expr {abs($width - $frozen) < 0.001 && abs($height - $frozen) < 0.001}] \
  [format "die %.3f x %.3f um (frozen at %.3f um square)" $width $height $frozen]

# Orientations that flip a macro but never turn it
set upright {R0 MX MY R180}

# -----------------------------------------------------------------------------
# Keep-out around macros, where no row may reach
# -----------------------------------------------------------------------------

proc keep_out {halo} {
  set intruders {}
  foreach macro $::macros {
    lassign [box_microns [$macro getBBox]] left bottom right top
    set left   [expr {$left - $halo}]
    set bottom [expr {$bottom - $halo}]
    set right  [expr {$right + $halo}]
    set top    [expr {$top + $halo}]
    foreach row [$::block getRows] {
      lassign [box_microns [$row getBBox]] row_left row_bottom row_right row_top
      if {$row_right > $left + 0.001 && $row_left < $right - 0.001 && $row_top > $bottom + 0.001 && $row_bottom < $top - 0.001} {
        lappend intruders "[$row getName] by [$macro getName]"
      }
    }
  }
  verdict keep_out [expr {![llength $intruders]}] \
    [format "%d rows within %.1f um of a macro%s" [llength $intruders] $halo \
       [expr {[llength $intruders] ? ": [few $intruders]" : ""}]]
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

proc routing_layer {config expected} {
  set stream [open $config]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer]} {
    verdict routing_layers 0 "$config sets no MAX_ROUTING_LAYER"
    return
  }
  verdict routing_layers [expr {$layer eq $expected}] "MAX_ROUTING_LAYER is $layer (the rule is $expected)"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# The scan flops whose SI is on the net, looked for through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach one $nets {
      foreach iterm [$one getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
          lappend found $inst
        } elseif {[is_repeater $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The port that the net reaches, directly or through repeaters
proc port_reached {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach one $nets {
      foreach bterm [$one getBTerms] {
        return [$bterm getName]
      }
      foreach iterm [$one getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# The port that clocks a flop, traced back through clock gates and repeaters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName] ([$master getName])"
    }
  }
  return "none"
}

proc scan_chains {expected} {
  global block chain_longest
  set chains 0
  set faults {}
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend inputs [list $index $bterm]
    }
  }
  foreach input [lsort -integer -index 0 $inputs] {
    lassign $input index bterm
    set first [scan_loads [$bterm getNet]]
    if {![llength $first]} {
      continue
    }
    incr chains
    set length  0
    set clocks  {}
    set reached ""
    set loads   $first
    while {[llength $loads] == 1 && $length <= $chain_longest} {
      set flop [lindex $loads 0]
      incr length
      set source [clock_source $flop]
      if {$source ni $clocks} {
        lappend clocks $source
      }
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
      set loads [scan_loads $net]
      if {![llength $loads]} {
        set reached [port_reached $net]
        break
      }
    }
    if {$length > $chain_longest} {
      lappend faults "chain $index holds over $chain_longest flops"
    } elseif {[llength $loads] > 1} {
      lappend faults "chain $index branches after $length flops"
    } elseif {$reached ne "scan_out\[$index\]"} {
      lappend faults "chain $index stops after $length flops at [expr {$reached eq "" ? "no port" : $reached}]"
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk_core clk_fabric}} {
      lappend faults "chain $index is clocked by [join $clocks { and }]"
    }
    puts [format "      chain %3d  %4d flops  %s" $index $length [join $clocks { }]]
  }
  if {$chains != $expected} {
    lappend faults "$chains chains stitched, $expected expected"
  }
  verdict scan_chains [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [few $faults] : "$chains chains, none over $chain_longest flops, one clock each"}]
}

# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

if {$level eq "lane"} {

  # Utilization of the synthesized cells and the SRAMs
  set synthesized 0.0
  if {[file readable $netlist_file]} {
    set db [ord::get_db]
    set areas {}
    set stream [open $netlist_file]
    while {[gets $stream line] >= 0} {
      if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> name]} {
        continue
      }
      if {![dict exists $areas $name]} {
        set master [$db findMaster $name]
        dict set areas $name [expr {$master eq "NULL" ? 0.0 : [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
      set synthesized [expr {$synthesized + [dict get $areas $name]}]
    }
    close $stream
    set share [expr {100.0 * $synthesized / $core_area}]
    verdict utilization [expr {abs($share - $lane_utilization) <= $utilization_margin}] \
      [format "%.1f%% of the synthesized cells and SRAMs, %.1f um2 over a core of %.1f um2 (rule %.0f +/- %.0f%%)" \
         $share $synthesized $core_area $lane_utilization $utilization_margin]
  } else {
    verdict utilization 0 "cannot read the synthesized netlist $netlist_file"
  }

  set placed 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "      placed cells and SRAMs fill %.1f%% of the core" [expr {100.0 * $placed / $core_area}]]

  # SRAM count and orientation
  set srams [lsearch -all -inline -regexp [lmap macro $macros {[$macro getMaster] getName}] {^fakeram_256x64$}]
  verdict sram_count [expr {[llength $macros] == 6 && [llength $srams] == 6}] \
    "[llength $srams] fakeram_256x64 of [llength $macros] macros (the rule is 6)"

  set turned {}
  foreach macro $macros {
    if {[$macro getOrient] ni $upright} {
      lappend turned "[$macro getName] [$macro getOrient]"
    }
  }
  verdict sram_orientation [expr {![llength $turned]}] \
    [expr {[llength $turned] ? "turned: [few $turned]" : "no SRAM is turned by 90 degrees"}]

  # Five in a row along the north edge, one on the west edge below them
  set row  {}
  set west {}
  set stray {}
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] left bottom right top
    if {$core_top - $top <= $edge_margin && [$macro getOrient] eq "R0"} {
      lappend row [list $left $right [$macro getName] $bottom]
    } elseif {$left - $core_left <= $edge_margin && [$macro getOrient] eq "MY"} {
      lappend west [list $top [$macro getName]]
    } else {
      lappend stray "[$macro getName] [$macro getOrient]"
    }
  }
  set row [lsort -real -index 0 $row]
  set arranged [expr {[llength $row] == 5 && [llength $west] == 1 && ![llength $stray]}]
  if {$arranged && [lindex $west 0 0] > [lindex $row 0 3] + 0.001} {
    set arranged 0
    lappend stray "[lindex $west 0 1] reaches into the row"
  }
  verdict sram_arrangement $arranged \
    [expr {$arranged ? "five unturned along the north edge, one flipped on the west edge below them" \
             : "[llength $row] in the north row, [llength $west] flipped on the west edge, others: [few $stray]"}]

  set narrow {}
  foreach one [lrange $row 0 end-1] other [lrange $row 1 end] {
    set gap [expr {[lindex $other 0] - [lindex $one 1]}]
    if {$gap < $sram_gap - 0.001} {
      lappend narrow [format "%s to %s %.2f um" [lindex $one 2] [lindex $other 2] $gap]
    }
  }
  verdict sram_gaps [expr {![llength $narrow]}] \
    [expr {[llength $narrow] ? [few $narrow] : "pin escape gaps of $sram_gap um or more in the row"}]

  keep_out $lane_halo

  # Pin cluster at the south-east corner
  set astray {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
      lappend astray "[$bterm getName] unplaced"
      continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_microns $box] left bottom right top
    set south [expr {abs($bottom - $die_bottom) < 0.001 && $layer eq "M5" && $die_right - $left <= $pin_cluster}]
    set east  [expr {abs($right - $die_right) < 0.001 && $layer eq "M4" && $top - $die_bottom <= $pin_cluster}]
    if {!$south && !$east} {
      lappend astray [format "%s on %s at %.2f %.2f" [$bterm getName] $layer $left $bottom]
    }
  }
  verdict pin_cluster [expr {![llength $astray]}] \
    [expr {[llength $astray] ? "[llength $astray] of $pin_count pins astray: [few $astray]" \
             : "$pin_count pins within $pin_cluster um of the south-east corner, south on M5, east on M4"}]

  routing_layer $config_file $lane_top_layer
  scan_chains $lane_chains
}

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

if {$level eq "tile"} {

  # Lanes in a ring, flipped and never turned, pin corners at the centre
  set placements {
    u_lane0 0 2 R0
    u_lane1 1 2 MY
    u_lane2 2 2 MY
    u_lane3 2 1 R180
    u_lane4 2 0 R180
    u_lane5 1 0 MX
    u_lane6 0 0 MX
    u_lane7 0 1 R0
  }
  set lanes [lsearch -all -inline -exact [lmap macro $macros {[$macro getMaster] getName}] ntt_lane]
  verdict lane_count [expr {[llength $lanes] == 8 && [llength $macros] == 8}] \
    "[llength $lanes] ntt_lane of [llength $macros] macros (the rule is 8)"

  set lane_side 0.0
  set boxes {}
  set misplaced {}
  foreach {name column row orientation} $placements {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    set box [box_microns [$inst getBBox]]
    dict set boxes $name $box
    set lane_side [expr {[lindex $box 2] - [lindex $box 0]}]
    if {[$inst getOrient] ne $orientation} {
      lappend misplaced "$name [$inst getOrient] (the rule is $orientation)"
    }
  }

  # Expected grid origin of each lane from its column and row
  set channels {}
  set strips   {}
  if {[dict size $boxes] == 8} {
    set pitch [expr {([lindex [dict get $boxes u_lane2] 0] - [lindex [dict get $boxes u_lane0] 0]) / 2.0}]
    foreach {name column row orientation} $placements {
      lassign [dict get $boxes $name] left bottom
      set x [expr {$die_left + $tile_strip + $column * $pitch}]
      set y [expr {$die_bottom + $tile_strip + $row * $pitch}]
      if {abs($left - $x) > 0.001 || abs($bottom - $y) > 0.001} {
        lappend misplaced [format "%s at %.3f %.3f, not at column %d row %d" $name $left $bottom $column $row]
      }
    }
    foreach {one other} {u_lane0 u_lane1  u_lane1 u_lane2  u_lane6 u_lane5  u_lane5 u_lane4} {
      lappend channels [expr {[lindex [dict get $boxes $other] 0] - [lindex [dict get $boxes $one] 2]}]
    }
    foreach {one other} {u_lane7 u_lane0  u_lane6 u_lane7  u_lane3 u_lane2  u_lane4 u_lane3} {
      lappend channels [expr {[lindex [dict get $boxes $other] 1] - [lindex [dict get $boxes $one] 3]}]
    }
    lappend strips [expr {[lindex [dict get $boxes u_lane6] 0] - $die_left}]
    lappend strips [expr {[lindex [dict get $boxes u_lane6] 1] - $die_bottom}]
    lappend strips [expr {$die_right - [lindex [dict get $boxes u_lane2] 2]}]
    lappend strips [expr {$die_top - [lindex [dict get $boxes u_lane2] 3]}]
  }
  verdict lane_placement [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [few $misplaced] : "eight lanes in the ring, flipped as the floorplan gives"}]

  set wide [lsearch -all -inline -not -regexp [lmap width $channels {
    expr {$width >= $channel_least - 0.001 && $width <= $channel_most + 0.001 ? "ok" : [format %.3f $width]}
  }] {^ok$}]
  verdict channels [expr {[llength $channels] == 8 && ![llength $wide]}] \
    [format "%d channels of %s um (rule %.1f to %.1f um)" [llength $channels] \
       [join [lsort -unique [lmap width $channels {format %.3f $width}]] ", "] $channel_least $channel_most]

  set off [lsearch -all -inline -not -regexp [lmap width $strips {
    expr {abs($width - $tile_strip) <= 0.001 ? "ok" : [format %.3f $width]}
  }] {^ok$}]
  set square [expr {abs(($die_right - $die_left) - ($die_top - $die_bottom)) < 0.001}]
  verdict outline [expr {[llength $strips] == 4 && ![llength $off] && $square}] \
    [format "die %.3f x %.3f um, lane %.3f um, edge strips of %s um" \
       [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $lane_side \
       [join [lsort -unique [lmap width $strips {format %.3f $width}]] ", "]]

  keep_out $tile_halo

  # Ports on the edges of their interfaces
  set astray {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set name [$bterm getName]
    switch -regexp -- $name {
      {^coef_}                  { set edge north }
      {^ks_in_}                 { set edge west }
      {^ks_out_}                { set edge east }
      {^(ahb_|clk_|rst_|scan_)} { set edge south }
      default                   { set edge none }
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
      lappend astray "$name unplaced"
      continue
    }
    lassign [box_microns [lindex [$bpin getBoxes] 0]] left bottom right top
    set at [expr {abs($top - $die_top) < 0.001 ? "north" : abs($bottom - $die_bottom) < 0.001 ? "south" \
                : abs($left - $die_left) < 0.001 ? "west" : abs($right - $die_right) < 0.001 ? "east" : "inside"}]
    if {$at ne $edge} {
      lappend astray "$name $at (the rule is $edge)"
    }
  }
  verdict port_edges [expr {![llength $astray]}] \
    [expr {[llength $astray] ? "[llength $astray] of $pin_count ports astray: [few $astray]" \
             : "$pin_count ports on the edges of their interfaces"}]

  routing_layer $config_file $tile_top_layer
  scan_chains $tile_chains
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts [format "floorplan %s: %s" $level [expr {$failures ? "$failures rules failed" : "every rule passed"}]]
exit [expr {$failures ? 1 : 0}]
