# =============================================================================
# ir_top.tcl
# Static IR drop of the routed tile
# =============================================================================

set out        $::env(IR_OUT)
set limit_pct  $::env(IR_LIMIT_PCT)
set lane_scale $::env(IR_LANE_SCALE)
set power_run  $::env(IR_POWER_RUN)
set supply     0.7
set_thread_count 4
file mkdir $out

proc fail {reason} {
  puts "FAIL  ntt_ir_top: $reason"
  exit 1
}

set power_table  $power_run/power/instances.tsv
set power_report $power_run/report.json
foreach input [concat $::env(IR_LEFS) $::env(IR_DEF) $::env(IR_LANE_REPORT) $::env(IR_SOURCES) \
                 $power_table $power_report] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# -----------------------------------------------------------------------------
# Lane power
# -----------------------------------------------------------------------------

if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file $::env(IR_LANE_REPORT)] -> lane_report_mw]} {
  fail "no power_mw in $::env(IR_LANE_REPORT)"
}
set lane_mw [expr {$lane_report_mw * $lane_scale}]

# -----------------------------------------------------------------------------
# Power table of the same layout
# -----------------------------------------------------------------------------

# The instance powers are the workload's, from the sign-off run's power
# table, so that run must have read this very DEF.
set def_digest [lindex [exec sha256sum $::env(IR_DEF)] 0]
set digests [regexp -all -inline {"([^"]+\.def)":\s*"([0-9a-f]{64})"} [read_file $power_report]]
if {[llength $digests] == 0} {
  fail "$power_report names no DEF among its inputs"
}
foreach {match name digest} $digests {
  if {$digest ne $def_digest} {
    fail "$power_report was written for another $name than $::env(IR_DEF)"
  }
}

set handle [open $power_table]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $power_table"
}
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "line $line_number of $power_table unread"
  }
  set table_watts([lindex $fields 0]) [lindex $fields 5]
}
close $handle

# -----------------------------------------------------------------------------
# Current sinks
# -----------------------------------------------------------------------------

# Each lane's power is carried by small one-pin macros on its M5 straps.
# The lane instance itself would draw it at one node, which the sign-off
# command's solver joins to the middle of each strap.
set sink_lef $out/ir_sinks.lef
set handle [open $sink_lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $handle "MACRO IR_SINK_$net
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.048 BY 0.048 ;
  PIN $net
    DIRECTION INOUT ;
    USE $use ;
    PORT
      LAYER M5 ;
        RECT 0 0 0.048 0.048 ;
    END
  END $net
END IR_SINK_$net
"
}
puts $handle "END LIBRARY"
close $handle

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef $sink_lef
read_def $::env(IR_DEF)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Layer resistance
# -----------------------------------------------------------------------------

# The kit's sheet and cut resistances, as the sign-off command writes them
# into the technology layers. The kit gives none for M8, M9 and V9, which
# take the values of the layers below, and no set_layer_rc is read.
set kit_ohms {
  M1 1.268  V1 17.2
  M2 0.832  V2 17.2
  M3 0.654  V3 17.2
  M4 0.487  V4 11.8
  M5 0.463  V5 11.8
  M6 0.380  V6 8.2
  M7 0.401  V7 8.2
  M8 0.401  V8 6.3
  M9 0.401  V9 6.3
}
foreach {layer ohms} $kit_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------

set lanes {}
set top_watts 0.0
set unmatched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "ntt_lane"} {
    lappend lanes $inst
  }
  if {![info exists table_watts($name)]} {
    incr unmatched
    continue
  }
  set watts $table_watts($name)
  unset table_watts($name)
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set top_watts [expr {$top_watts + $watts}]
  }
}
if {$unmatched > 0} {
  fail "$unmatched instances of $::env(IR_DEF) have no row in $power_table"
}
if {[array size table_watts] > 0} {
  fail "[array size table_watts] rows of $power_table name no instance of $::env(IR_DEF)"
}
if {[llength $lanes] != 8} {
  fail "[llength $lanes] lane instances, 8 expected"
}

# -----------------------------------------------------------------------------
# Sinks on the lane straps
# -----------------------------------------------------------------------------

# The lane's straps as placed, from its LEF pins and the lane's orientation
proc lane_straps {lane net_name} {
  set master [$lane getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set box    [$lane getBBox]
  set orient [$lane getOrient]
  set straps {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orient ni {R0 MY MX R180}} {
        fail "[$lane getName] placed $orient"
      }
      lappend straps [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                        [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}]]
    }
  }
  return $straps
}

set half [expr {round(0.024 * $dbu)}]
set sinks(VDD) {}
set sinks(VSS) {}
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set master [[ord::get_db] findMaster IR_SINK_$net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
        lappend vias [$sbox getViaXY]
      }
    }
  }
  foreach lane $lanes {
    set lane_name [$lane getName]
    set straps [lane_straps $lane $net_name]
    set per_strap {}
    set sites {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set landed 0
      foreach site $vias {
        lassign $site x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend sites $site
          incr landed
        }
      }
      lappend per_strap $landed
    }
    set count($net_name,$lane_name) [llength $sites]
    set strap_count($net_name,$lane_name) [llength $straps]
    set per_strap [lsort -integer $per_strap]
    set fewest($net_name,$lane_name) [lindex $per_strap 0]
    set most($net_name,$lane_name) [lindex $per_strap end]

    # The lane joins its straps inside, so a strap without a via is not
    # seen by LVS, and its current would run through the lane's own grid.
    if {[llength $straps] == 0 || [lindex $per_strap 0] == 0} {
      fail "a $net_name strap of $lane_name has no M5-M6 via of the tile grid"
    }
    set index 0
    foreach site $sites {
      lassign $site x y
      set sink [odb::dbInst_create $block $master ir_sink_${net_name}_${lane_name}_$index]
      $sink setLocation [expr {$x - $half}] [expr {$y - $half}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $net_name] connect $net
      lappend sinks($net_name) [list $sink $lane_name]
      incr index
    }
  }
}

proc set_sink_power {net_name lane_mw} {
  global sinks count
  set total 0.0
  foreach entry $sinks($net_name) {
    lassign $entry sink lane_name
    set watts [expr {$lane_mw * 1e-3 / $count($net_name,$lane_name)}]
    set_pdnsim_inst_power -inst [$sink getName] -power $watts
    set total [expr {$total + $watts}]
  }
  return $total
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# Each feed point becomes a square pin of the M9 strap width, and the net's
# own pins become plain wires, so that the solver feeds the net at the bumps
# alone.
set text [read_file $::env(IR_SOURCES)]
set bump_size [expr {round(1.6 * $dbu)}]
foreach net_name {VDD VSS} {
  set body ""
  set inside 0
  set closed 0
  foreach line [split $text \n] {
    if {[regexp "^sources\\.$net_name\\s*=\\s*\\\[\\s*$" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[string trim $line] eq "\]"} {
      set closed 1
      break
    }
    set rest [regsub -all {\[\s*"M9"\s*,\s*[0-9.]+\s*,\s*[0-9.]+\s*\]\s*,?} $line ""]
    if {[string trim $rest] ne ""} {
      fail "unread line in sources.$net_name of $::env(IR_SOURCES): [string trim $line]"
    }
    append body $line \n
  }
  if {!$closed} {
    fail "no closed list sources.$net_name in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body]
  set bumps($net_name) [expr {[llength $points] / 3}]
  if {$bumps($net_name) == 0} {
    fail "no M9 sources of $net_name in $::env(IR_SOURCES)"
  }

  set net  [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set terms [$net getBTerms]
  if {[llength $terms] == 0} {
    fail "$net_name has no block pins"
  }
  foreach term $terms {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex $terms 0]]
  set m9 [$tech findLayer M9]
  foreach {match x y} $points {
    set left   [expr {round($x * $dbu) - $bump_size / 2}]
    set bottom [expr {round($y * $dbu) - $bump_size / 2}]
    odb::dbBox_create $pin $m9 $left $bottom [expr {$left + $bump_size}] [expr {$bottom + $bump_size}]
  }
  $pin setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# $worst(case,net) holds the drop in volts and the pin where it is seen,
# $entry(case,net) the same at the worst lane sink and $own(case,net) at
# the worst of the top's own cells.
proc analyze {case net_name} {
  global out worst entry own supply sinks psm_watts
  set errors  $out/${case}_$net_name.errors
  set voltage $out/${case}_$net_name.csv
  file delete $errors $voltage
  if {[catch {with_output_to_variable report {analyze_power_grid -net $net_name \
                -error_file $errors -voltage_file $voltage}} message]} {
    fail "$case $net_name analysis failed: $message"
  }
  puts $report
  if {[file exists $errors] && [file size $errors] > 0} {
    fail "$case $net_name grid not connected, see $errors"
  }
  if {![regexp {Total power\s*:\s*(\S+)} $report -> psm_watts($case,$net_name)]} {
    fail "$case $net_name gave no total power"
  }
  if {![file exists $voltage]} {
    fail "$case $net_name wrote no voltage file"
  }

  set handle [open $voltage]
  gets $handle header
  set columns [split [string map {" " ""} [string tolower $header]] ,]
  set name_column    [lsearch -glob $columns inst*]
  set x_column       [lsearch -glob $columns x*]
  set y_column       [lsearch -glob $columns y*]
  set voltage_column [lsearch -glob $columns volt*]
  if {-1 in [list $name_column $x_column $y_column $voltage_column]} {
    fail "$case $net_name voltage file has columns $header"
  }
  foreach kind {all sink cell} {
    set drop($kind) -1.0
    set where($kind) {}
  }
  set sink_pins 0
  while {[gets $handle line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    set name  [lindex $fields $name_column]
    set volts [lindex $fields $voltage_column]
    if {![string is double -strict $volts]} {
      fail "$case $net_name voltage file line unread: $line"
    }
    if {$net_name eq "VDD"} {
      set pin_drop [expr {$supply - $volts}]
    } else {
      set pin_drop $volts
    }
    set place [list $name [lindex $fields $x_column] [lindex $fields $y_column]]
    if {[string match ir_sink_* $name]} {
      set kind sink
      incr sink_pins
    } elseif {[regexp {^u_lane[0-9]$} $name]} {
      set kind lane
    } else {
      set kind cell
    }
    if {$kind eq "lane"} {
      continue
    }
    foreach group [list all $kind] {
      if {[info exists drop($group)] && $pin_drop > $drop($group)} {
        set drop($group) $pin_drop
        set where($group) $place
      }
    }
  }
  close $handle

  # A sink that the solver did not join to the grid has no pin voltage.
  if {$sink_pins != [llength $sinks($net_name)]} {
    fail "$case $net_name has $sink_pins sink pins on the grid, [llength $sinks($net_name)] placed"
  }
  set worst($case,$net_name) [list $drop(all) {*}$where(all)]
  set entry($case,$net_name) [list $drop(sink) {*}$where(sink)]
  set own($case,$net_name)   [list $drop(cell) {*}$where(cell)]
}

foreach lane $lanes {
  set_pdnsim_inst_power -inst [$lane getName] -power 0.0
}
set spread_amps(VDD) [expr {[set_sink_power VDD $lane_mw] / $supply}]
set spread_amps(VSS) [expr {[set_sink_power VSS $lane_mw] / $supply}]
analyze spread VDD
analyze spread VSS

set_sink_power VDD 0.0
set_sink_power VSS 0.0
analyze alone VDD
analyze alone VSS

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set failed {}
set handle [open $::env(IR_REPORT) w]
puts $handle "Static IR drop of ntt_tile, limit $limit_pct% of $supply V per rail"
puts $handle ""
puts $handle "Design       $::env(IR_DEF) (sha256 $def_digest)"
puts $handle "Lane power   [format %.2f $lane_mw] mW per lane ([format %.2f $lane_report_mw] mW from the lane sign-off, scale $lane_scale)"
puts $handle "Top power    [format %.2f [expr {$top_watts * 1e3}]] mW from $power_table"
puts $handle "Bumps        $bumps(VDD) VDD, $bumps(VSS) VSS on M9, 1.6 um squares, from $::env(IR_SOURCES)"
puts $handle "Resistance   the kit's sheet and cut values, M8 and M9 at 0.401 ohm a square"
puts $handle ""
puts $handle "Each lane's power is spread evenly over current sinks, one at each M5-M6"
puts $handle "via of the tile grid on the lane's straps, with the lane instance at 0 W."
puts $handle ""
puts $handle [format "%-8s %-4s %6s %6s %9s %8s %8s" lane rail straps sinks per_strap mA/sink lane_mA]
foreach lane $lanes {
  set lane_name [$lane getName]
  foreach net_name {VDD VSS} {
    set sink_count $count($net_name,$lane_name)
    puts $handle [format "%-8s %-4s %6d %6d %4d-%-4d %8.4f %8.2f" $lane_name $net_name \
      $strap_count($net_name,$lane_name) $sink_count $fewest($net_name,$lane_name) $most($net_name,$lane_name) \
      [expr {$lane_mw / $supply / $sink_count}] [expr {$lane_mw / $supply}]]
  }
}
puts $handle ""
puts $handle [format "Sink current  VDD %.2f mA, VSS %.2f mA, expected %.2f mA" \
  [expr {$spread_amps(VDD) * 1e3}] [expr {$spread_amps(VSS) * 1e3}] [expr {8 * $lane_mw / $supply}]]
puts $handle ""
puts $handle [format "%-24s %-4s %8s %7s  %s" case rail drop_mV drop_% worst_pin]
foreach case {spread alone} label {{lanes spread on straps} {top cells alone}} {
  foreach net_name {VDD VSS} {
    lassign $worst($case,$net_name) drop pin x y
    set pct [expr {100.0 * $drop / $supply}]
    puts $handle [format "%-24s %-4s %8.2f %7.3f  %s at (%s, %s)" $label $net_name \
      [expr {$drop * 1e3}] $pct $pin $x $y]
    set pct_text($case,$net_name) [format %.2f $pct]
  }
}
foreach net_name {VDD VSS} {
  if {$pct_text(spread,$net_name) > $limit_pct} {
    lappend failed "$net_name $pct_text(spread,$net_name)% over $limit_pct%"
  }
}

puts $handle ""
puts $handle "Worst drop at a lane sink"
puts $handle ""
foreach net_name {VDD VSS} {
  lassign $entry(spread,$net_name) drop pin x y
  puts $handle [format "%-24s %-4s %8.2f %7.3f  %s at (%s, %s)" {lanes spread on straps} $net_name \
    [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $pin $x $y]
}

puts $handle ""
puts $handle "Worst drop at the top's own cells"
puts $handle ""
foreach case {spread alone} label {{lanes spread on straps} {top cells alone}} {
  foreach net_name {VDD VSS} {
    lassign $own($case,$net_name) drop pin x y
    puts $handle [format "%-24s %-4s %8.2f %7.3f  %s at (%s, %s)" $label $net_name \
      [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $pin $x $y]
  }
}

puts $handle ""
set expected(spread) [expr {8 * $lane_mw * 1e-3 + $top_watts}]
set expected(alone)  $top_watts
foreach case {spread alone} {
  foreach net_name {VDD VSS} {
    puts $handle [format "Solver power %-6s %s  %.2f mW, expected %.2f mW" $case $net_name \
      [expr {$psm_watts($case,$net_name) * 1e3}] [expr {$expected($case) * 1e3}]]
    if {abs($psm_watts($case,$net_name) - $expected($case)) > 0.01 * $expected($case)} {
      lappend failed "$case $net_name solver power [format %.1f [expr {$psm_watts($case,$net_name) * 1e3}]] mW"
    }
  }
}
close $handle

set summary "VDD $pct_text(spread,VDD)%, VSS $pct_text(spread,VSS)% (top alone VDD $pct_text(alone,VDD)%, VSS $pct_text(alone,VSS)%)"
if {[llength $failed] > 0} {
  fail "[join $failed {, }]; $summary"
}
puts "PASS  ntt_ir_top: $summary"
