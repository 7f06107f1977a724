# =============================================================================
# ir_top.tcl
# Static IR drop of the routed tile
# =============================================================================

set out        $::env(IR_OUT)
set limit_pct  $::env(IR_LIMIT_PCT)
set lane_scale $::env(IR_LANE_SCALE)
set supply     0.7
set_thread_count 4
file mkdir $out

proc fail {reason} {
  puts "FAIL  ntt_ir_top: $reason"
  exit 1
}

foreach input [concat $::env(IR_LEFS) $::env(IR_LIBS) $::env(IR_DEF) $::env(IR_SPEF) \
                 $::env(IR_SDC) $::env(IR_LANE_REPORT) $::env(IR_SOURCES) $::env(IR_RC)] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}

# -----------------------------------------------------------------------------
# Lane power
# -----------------------------------------------------------------------------

set handle [open $::env(IR_LANE_REPORT)]
set text [read $handle]
close $handle
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> lane_report_mw]} {
  fail "no power_mw in $::env(IR_LANE_REPORT)"
}
set lane_mw [expr {$lane_report_mw * $lane_scale}]

# -----------------------------------------------------------------------------
# Current sinks
# -----------------------------------------------------------------------------

# Each lane's power is carried by small one-pin macros on its M5 straps,
# because a lane instance alone would be fed at one node.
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
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
set_power_activity -global -activity 0.2

# -----------------------------------------------------------------------------
# Layer resistance
# -----------------------------------------------------------------------------

# The tech LEF carries no resistance at all. The platform values cover M1 to
# M7 and the vias, and the kit's extraction rules give M8 and M9, which are
# also written into the tech layers for a solver that reads them there.
foreach rc $::env(IR_RC) {
  source $rc
}
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
[$tech findLayer M8] setResistance 0.0084
[$tech findLayer M9] setResistance 0.0089

# -----------------------------------------------------------------------------
# Sinks on the lane straps
# -----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ntt_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  fail "[llength $lanes] lane instances, 8 expected"
}

set dbu  [$block getDbUnitsPerMicron]
set half [expr {round(0.024 * $dbu)}]
set sinks(VDD) {}
set sinks(VSS) {}
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set master [[ord::get_db] findMaster IR_SINK_$net_name]
  foreach lane $lanes {
    set box [$lane getBBox]
    set sites {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        lappend sites [list $x $y]
      }
    }
    set lane_name [$lane getName]
    set count($net_name,$lane_name) [llength $sites]
    if {[llength $sites] == 0} {
      fail "no M5-M6 vias of $net_name on $lane_name"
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

foreach lane $lanes {
  set_pdnsim_inst_power -inst [$lane getName] -power 0.0
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# The feed points are M9 points on the stripe centre lines, each taken as a
# source square of the M9 stripe width.
set handle [open $::env(IR_SOURCES)]
set text [read $handle]
close $handle
foreach net_name {VDD VSS} volts [list $supply 0.0] {
  set body ""
  set inside 0
  foreach line [split $text \n] {
    if {[regexp "^sources\\.$net_name\\s*=" $line]} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "\]"} {
      break
    }
    if {$inside} {
      append body $line \n
    }
  }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body]
  set bumps($net_name) [expr {[llength $points] / 3}]
  if {$bumps($net_name) == 0} {
    fail "no M9 sources of $net_name in $::env(IR_SOURCES)"
  }
  set vsrc($net_name) $out/vsrc_$net_name.csv
  set handle [open $vsrc($net_name) w]
  foreach {match x y} $points {
    puts $handle "$x, $y, 1.6, $volts"
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# $worst(case,net) holds the drop in volts and the pin where it is seen,
# $entry(case,net) the same at the worst lane sink.
proc analyze {case net_name} {
  global out vsrc worst entry supply sinks psm_watts
  set errors  $out/${case}_$net_name.errors
  set voltage $out/${case}_$net_name.csv
  file delete $errors
  if {[catch {with_output_to_variable report {analyze_power_grid -net $net_name \
                -vsrc $vsrc($net_name) -error_file $errors -voltage_file $voltage}} message]} {
    fail "$case $net_name analysis failed: $message"
  }
  puts $report
  if {[file exists $errors] && [file size $errors] > 0} {
    fail "$case $net_name grid not connected, see $errors"
  }
  if {![regexp {Total power\s*:\s*(\S+)} $report -> psm_watts($case,$net_name)]} {
    fail "$case $net_name gave no total power"
  }

  set handle [open $voltage]
  gets $handle header
  set columns [split [string map {" " ""} [string tolower $header]] ,]
  set name_column    [lsearch -glob $columns inst*]
  set x_column       [lsearch -glob $columns x*]
  set y_column       [lsearch -glob $columns y*]
  set voltage_column [lsearch -glob $columns volt*]
  set drop -1.0
  set sink_drop -1.0
  set sink_pins 0
  while {[gets $handle line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    set name  [lindex $fields $name_column]
    set volts [lindex $fields $voltage_column]
    if {$net_name eq "VDD"} {
      set pin_drop [expr {$supply - $volts}]
    } else {
      set pin_drop $volts
    }
    set place [list $name [lindex $fields $x_column] [lindex $fields $y_column]]
    if {$pin_drop > $drop} {
      set drop $pin_drop
      set where $place
    }
    if {[string match ir_sink_* $name]} {
      incr sink_pins
      if {$pin_drop > $sink_drop} {
        set sink_drop $pin_drop
        set sink_where $place
      }
    }
  }
  close $handle

  # A sink that the solver did not join to the grid has no pin voltage.
  if {$sink_pins != [llength $sinks($net_name)]} {
    fail "$case $net_name has $sink_pins sink pins on the grid, [llength $sinks($net_name)] placed"
  }
  set worst($case,$net_name) [list $drop {*}$where]
  set entry($case,$net_name) [list $sink_drop {*}$sink_where]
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
# Top cells power
# -----------------------------------------------------------------------------

set top_watts 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "ntt_lane" || [string match IR_SINK_* $master]} {
    continue
  }
  set top_watts [expr {$top_watts + [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set failed {}
set handle [open $::env(IR_REPORT) w]
puts $handle "Static IR drop of ntt_tile, limit $limit_pct% of $supply V per rail"
puts $handle ""
puts $handle "Design       $::env(IR_DEF)"
puts $handle "Lane power   [format %.2f $lane_mw] mW per lane ([format %.2f $lane_report_mw] mW from the lane sign-off, scale $lane_scale)"
puts $handle "Top power    [format %.2f [expr {$top_watts * 1e3}]] mW from STA, typical libraries, global activity 0.2, routed SPEF"
puts $handle "Bumps        $bumps(VDD) VDD, $bumps(VSS) VSS on M9, 1.6 um sources"
puts $handle ""
puts $handle "Each lane instance is set to 0 W. Its power is spread evenly over current"
puts $handle "sinks, one at each M5-M6 via of the tile grid on the lane's straps."
puts $handle ""
puts $handle [format "%-8s %-4s %6s %8s %8s" lane rail sinks mA/sink lane_mA]
foreach lane $lanes {
  set lane_name [$lane getName]
  foreach net_name {VDD VSS} {
    set sink_count $count($net_name,$lane_name)
    puts $handle [format "%-8s %-4s %6d %8.4f %8.2f" $lane_name $net_name $sink_count \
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
    if {$pct > $limit_pct} {
      lappend failed "$label $net_name $pct_text($case,$net_name)% over $limit_pct%"
    }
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
set expected_watts [expr {8 * $lane_mw * 1e-3 + $top_watts}]
foreach net_name {VDD VSS} {
  puts $handle [format "Solver power %s  %.2f mW with lanes, %.2f mW alone, expected %.2f mW" $net_name \
    [expr {$psm_watts(spread,$net_name) * 1e3}] [expr {$psm_watts(alone,$net_name) * 1e3}] \
    [expr {$expected_watts * 1e3}]]
  if {abs($psm_watts(spread,$net_name) - $expected_watts) > 0.01 * $expected_watts} {
    lappend failed "$net_name solver power [format %.1f [expr {$psm_watts(spread,$net_name) * 1e3}]] mW"
  }
}
close $handle

set summary "VDD $pct_text(spread,VDD)%, VSS $pct_text(spread,VSS)% (top alone VDD $pct_text(alone,VDD)%, VSS $pct_text(alone,VSS)%)"
if {[llength $failed] > 0} {
  fail "[join $failed {, }]; $summary"
}
puts "PASS  ntt_ir_top: $summary"
