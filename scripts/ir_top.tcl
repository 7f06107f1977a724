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
set lane_run     $::env(IR_LANE_POWER_RUN)
set lane_table   $lane_run/power/instances.tsv
set lane_report  $lane_run/report.json
foreach input [concat $::env(IR_LEFS) $::env(IR_DEF) $::env(IR_LANE_DEF) $::env(IR_LANE_CONFIG) \
                 $::env(IR_SOURCES) $power_table $power_report $lane_table $lane_report] {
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

if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file $lane_report] -> lane_report_mw]} {
  fail "no power_mw in $lane_report"
}
set lane_mw [expr {$lane_report_mw * $lane_scale}]

set lane_digest [lindex [exec sha256sum $::env(IR_LANE_DEF)] 0]
set digests [regexp -all -inline {"([^"]+\.def)":\s*"([0-9a-f]{64})"} [read_file $lane_report]]
if {[llength $digests] == 0} {
  fail "$lane_report names no DEF among its inputs"
}
foreach {match name digest} $digests {
  if {$digest ne $lane_digest} {
    fail "$lane_report was written for another $name than $::env(IR_LANE_DEF)"
  }
}

# The command adds each power.macro_mw of the lane's configuration to the
# macro's own row of the power table, so the table alone falls short of the
# lane's figure by that much.
foreach config $::env(IR_LANE_CONFIG) {
  foreach {match master milliwatts} [regexp -all -line -inline \
      {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} [read_file $config]] {
    set macro_mw($master) $milliwatts
  }
}

set handle [open $lane_table]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $lane_table"
}
set line_number 1
set lane_table_watts 0.0
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "line $line_number of $lane_table unread"
  }
  lassign $fields name master
  set watts [lindex $fields 5]
  set lane_table_watts [expr {$lane_table_watts + $watts}]
  if {[info exists macro_mw($master)]} {
    set watts [expr {$watts + $macro_mw($master) * 1e-3}]
    incr macro_count($master)
  }
  set cell_watts($name) $watts
}
close $handle

set lane_added_mw 0.0
foreach master [array names macro_mw] {
  if {![info exists macro_count($master)]} {
    fail "$lane_table has no $master, which the lane's power.macro_mw names"
  }
  set lane_added_mw [expr {$lane_added_mw + $macro_count($master) * $macro_mw($master)}]
}
set lane_cells_mw [expr {$lane_table_watts * 1e3 + $lane_added_mw}]
if {abs($lane_cells_mw - $lane_report_mw) > 0.01 * $lane_report_mw} {
  fail [format "the lane's cells add up to %.3f mW, its sign-off to %.3f mW" $lane_cells_mw $lane_report_mw]
}

# -----------------------------------------------------------------------------
# Lane cell places
# -----------------------------------------------------------------------------

set lane_text [read_file $::env(IR_LANE_DEF)]
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $lane_text -> lane_units]} {
  fail "no units in $::env(IR_LANE_DEF)"
}
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $lane_text -> lane_die_x lane_die_y]} {
  fail "no die area from the origin in $::env(IR_LANE_DEF)"
}
if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $lane_text -> components]} {
  fail "no components in $::env(IR_LANE_DEF)"
}
unset lane_text
set lane_cells {}
foreach statement [split $components \;] {
  if {[string trim $statement] eq ""} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
          $statement -> name master x y orient]} {
    fail "unplaced or unread component in $::env(IR_LANE_DEF): [string range [string trim $statement] 0 80]"
  }
  lappend lane_cells [list [string map {\\ {}} $name] $master $x $y $orient]
}
unset components

# -----------------------------------------------------------------------------
# Power table of the same layout
# -----------------------------------------------------------------------------

# The instance powers are the workload's, from the sign-off run's power
# table, so that run must have read this very DEF. An ECO's run also names
# its frozen start among its inputs, so the DEF of the same path must match.
set def_digest [lindex [exec sha256sum $::env(IR_DEF)] 0]
set digests [regexp -all -inline {"([^"]+\.def)":\s*"([0-9a-f]{64})"} [read_file $power_report]]
if {[llength $digests] == 0} {
  fail "$power_report names no DEF among its inputs"
}
set matched 0
foreach {match name digest} $digests {
  if {[file normalize $name] eq [file normalize $::env(IR_DEF)]} {
    if {$digest ne $def_digest} {
      fail "$power_report was written for another $name than $::env(IR_DEF)"
    }
    set matched 1
  }
}
if {!$matched} {
  fail "$power_report names no input $::env(IR_DEF)"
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

set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}
foreach lane $lanes {
  set orient [$lane getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "[$lane getName] placed [dict get $def_orient $orient], only N, FN, S and FS are read"
  }
}

# A box of the lane's own frame, in the tile's database units, as placed
proc to_tile {lane x0 y0 x1 y1} {
  set master [$lane getMaster]
  set box    [$lane getBBox]
  set orient [$lane getOrient]
  if {$orient in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
  }
  return [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
            [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}]]
}

proc lane_straps {lane net_name} {
  set straps {}
  foreach mpin [[[$lane getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend straps [to_tile $lane [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
    set columns {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set heights {}
      foreach site $vias {
        lassign $site x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend heights $y
        }
      }
      lappend per_strap [llength $heights]
      lappend columns [list [expr {($x0 + $x1) / 2}] $x0 $x1 [lsort -integer $heights]]
    }
    set strap_count($net_name,$lane_name) [llength $straps]
    set per_strap [lsort -integer $per_strap]
    set fewest($net_name,$lane_name) [lindex $per_strap 0]
    set most($net_name,$lane_name) [lindex $per_strap end]

    # The lane joins its straps inside, so a strap without a via is not
    # seen by LVS, and its current would run through the lane's own grid.
    if {[llength $straps] == 0 || [lindex $per_strap 0] == 0} {
      fail "a $net_name strap of $lane_name has no M5-M6 via of the tile grid"
    }

    # Straps from west to east, each with its sinks from south to north
    set index 0
    set strap_x($net_name,$lane_name) {}
    set column_index 0
    foreach column [lsort -integer -index 0 $columns] {
      lassign $column x left right heights
      lappend strap_x($net_name,$lane_name) $x
      set strap_edges($net_name,$lane_name,$column_index) [list $left $right]
      set strap_y($net_name,$lane_name,$column_index) $heights
      set strap_sinks($net_name,$lane_name,$column_index) {}
      foreach y $heights {
        set sink [odb::dbInst_create $block $master ir_sink_${net_name}_${lane_name}_$index]
        $sink setLocation [expr {$x - $half}] [expr {$y - $half}]
        $sink setPlacementStatus FIRM
        [$sink findITerm $net_name] connect $net
        lappend sinks($net_name) [list $sink $lane_name]
        lappend strap_sinks($net_name,$lane_name,$column_index) [$sink getName]
        set cell_sink_watts([$sink getName]) 0.0
        incr index
      }
      incr column_index
    }
    set count($net_name,$lane_name) $index
  }
}

# -----------------------------------------------------------------------------
# Lane current at its cells
# -----------------------------------------------------------------------------

# Index of the value nearest to a number in a sorted list
proc nearest {values value} {
  set index [lsearch -bisect -real $values $value]
  if {$index < 0} {
    return 0
  }
  if {$index + 1 < [llength $values]
      && [lindex $values $index+1] - $value < $value - [lindex $values $index]} {
    incr index
  }
  return $index
}

set lane_scale_dbu [expr {double($dbu) / $lane_units}]
foreach lane $lanes {
  set master [$lane getMaster]
  if {round($lane_die_x * $lane_scale_dbu) != [$master getWidth]
      || round($lane_die_y * $lane_scale_dbu) != [$master getHeight]} {
    fail "the die of $::env(IR_LANE_DEF) differs from the [$master getName] abstract"
  }
}

# Lane loads from the lane's DEF
foreach name [array names cell_watts] {
  set unplaced($name) 1
}
set missing_masters {}
set centres {}
set outlines {}
foreach cell $lane_cells {
  lassign $cell name master_name x y orient
  if {![info exists cell_watts($name)]} {
    fail "$name of $::env(IR_LANE_DEF) has no row in $lane_table"
  }
  unset -nocomplain unplaced($name)
  set watts [expr {$cell_watts($name) * $lane_scale}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    lappend missing_masters $master_name
    continue
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set x [expr {$x * $lane_scale_dbu}]
  set y [expr {$y * $lane_scale_dbu}]
  if {[$master getType] eq "BLOCK"} {
    lappend outlines [list $name $x $y [expr {$x + $width}] [expr {$y + $height}] $watts]
  } elseif {$watts > 0} {
    lappend centres [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}] $watts]
  }
}
if {[llength $missing_masters] > 0} {
  fail "no LEF for [lsort -unique $missing_masters] of $::env(IR_LANE_DEF)"
}
if {[array size unplaced] > 0} {
  fail "[array size unplaced] rows of $lane_table name no component of $::env(IR_LANE_DEF)"
}
if {[llength $outlines] == 0} {
  fail "no SRAM in $::env(IR_LANE_DEF)"
}

# Standard cells at the nearest via of the nearest strap
foreach lane $lanes {
  set lane_name [$lane getName]
  foreach net_name {VDD VSS} {
    set xs $strap_x($net_name,$lane_name)
    foreach centre $centres {
      lassign $centre x y watts
      lassign [to_tile $lane $x $y $x $y] x y
      set column [nearest $xs $x]
      set row    [nearest $strap_y($net_name,$lane_name,$column) $y]
      set sink   [lindex $strap_sinks($net_name,$lane_name,$column) $row]
      set cell_sink_watts($sink) [expr {$cell_sink_watts($sink) + $watts}]
    }
  }
}

# Each SRAM's power is shared evenly among the tile vias on the straps that
# cross its outline. Its abstract gives no current map, and its M4 stripes
# every 0.768 um join those straps over its whole height, so no via inside
# the outline lies nearer the load than another.
foreach lane $lanes {
  set lane_name [$lane getName]
  foreach outline $outlines {
    lassign $outline name x0 y0 x1 y1 watts
    lassign [to_tile $lane $x0 $y0 $x1 $y1] x0 y0 x1 y1
    foreach net_name {VDD VSS} {
      set crossing 0
      set targets {}
      set column_count [llength $strap_x($net_name,$lane_name)]
      for {set column 0} {$column < $column_count} {incr column} {
        lassign $strap_edges($net_name,$lane_name,$column) left right
        if {$right < $x0 || $left > $x1} {
          continue
        }
        incr crossing
        foreach y $strap_y($net_name,$lane_name,$column) sink $strap_sinks($net_name,$lane_name,$column) {
          if {$y >= $y0 && $y <= $y1} {
            lappend targets $sink
          }
        }
      }
      if {$crossing == 0} {
        fail "SRAM $name of $lane_name falls on no $net_name strap"
      }
      if {[llength $targets] == 0} {
        fail "SRAM $name of $lane_name has no tile via of $net_name inside its outline"
      }
      foreach sink $targets {
        set cell_sink_watts($sink) [expr {$cell_sink_watts($sink) + $watts / [llength $targets]}]
      }
      set sram_straps($lane_name,$name,$net_name) $crossing
      set sram_vias($lane_name,$name,$net_name) [llength $targets]
    }
    set sram_watts($name) $watts
  }
}

# $case is cells or spread: each lane's cells and SRAMs at their vias, or
# the lane's power shared evenly over all of its vias
proc set_sink_power {net_name case lane_mw} {
  global sinks count cell_sink_watts most_amps supply
  set total 0.0
  foreach entry $sinks($net_name) {
    lassign $entry sink lane_name
    set name [$sink getName]
    if {$case eq "cells"} {
      set watts $cell_sink_watts($name)
    } else {
      set watts [expr {$lane_mw * 1e-3 / $count($net_name,$lane_name)}]
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
    set amps [expr {$watts / $supply}]
    if {![info exists most_amps($case,$net_name,$lane_name)] || $amps > $most_amps($case,$net_name,$lane_name)} {
      set most_amps($case,$net_name,$lane_name) $amps
    }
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
foreach case {cells spread} {
  foreach net_name {VDD VSS} {
    set sink_amps($case,$net_name) [expr {[set_sink_power $net_name $case $lane_mw] / $supply}]
    analyze $case $net_name
  }
}

foreach net_name {VDD VSS} {
  set_sink_power $net_name spread 0.0
  analyze alone $net_name
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set cases  {cells spread alone}
set labels {{lanes at their cells} {lanes spread on straps} {top cells alone}}
set lane_cells_scaled [expr {$lane_cells_mw * $lane_scale}]

set failed {}
set handle [open $::env(IR_REPORT) w]
puts $handle "Static IR drop of ntt_tile, limit $limit_pct% of $supply V per rail"
puts $handle ""
puts $handle "Design       $::env(IR_DEF) (sha256 $def_digest)"
puts $handle "Lane design  $::env(IR_LANE_DEF) (sha256 $lane_digest)"
puts $handle "Lane power   [format %.2f $lane_mw] mW per lane ([format %.2f $lane_report_mw] mW from the lane sign-off, scale $lane_scale)"
puts $handle "Lane cells   [format %.2f [expr {$lane_table_watts * 1e3}]] mW from $lane_table, [format %.2f $lane_added_mw] mW of power.macro_mw added"
puts $handle "Top power    [format %.2f [expr {$top_watts * 1e3}]] mW from $power_table"
puts $handle "Bumps        $bumps(VDD) VDD, $bumps(VSS) VSS on M9, 1.6 um squares, from $::env(IR_SOURCES)"
puts $handle "Resistance   the kit's sheet and cut values, M8 and M9 at 0.401 ohm a square"
puts $handle ""
puts $handle "Each lane draws its current at sinks, one at each M5-M6 via of the tile grid"
puts $handle "on the lane's straps, with the lane instance at 0 W. With the lanes at their"
puts $handle "cells, which the check judges, each standard cell of the lane's DEF draws its"
puts $handle "power at the nearest via of the nearest strap of each rail, and each SRAM its"
puts $handle "power evenly over the vias on the straps that cross its outline. Spread, the"
puts $handle "lane's power is shared evenly over all of its vias."
puts $handle ""
puts $handle [format "%-8s %-4s %6s %6s %9s %10s %10s %8s" lane rail straps sinks per_strap spread_mA cells_max lane_mA]
foreach lane $lanes {
  set lane_name [$lane getName]
  foreach net_name {VDD VSS} {
    set sink_count $count($net_name,$lane_name)
    puts $handle [format "%-8s %-4s %6d %6d %4d-%-4d %10.4f %10.4f %8.2f" $lane_name $net_name \
      $strap_count($net_name,$lane_name) $sink_count $fewest($net_name,$lane_name) $most($net_name,$lane_name) \
      [expr {$lane_mw / $supply / $sink_count}] [expr {$most_amps(cells,$net_name,$lane_name) * 1e3}] \
      [expr {$lane_mw / $supply}]]
  }
}

puts $handle ""
puts $handle "SRAM outlines, with the straps that cross each and the vias inside it"
puts $handle ""
puts $handle [format "%-8s %-24s %8s %6s %6s %8s %6s %6s %8s" lane sram mW \
  VDD_st VDD_via mA/via VSS_st VSS_via mA/via]
foreach lane $lanes {
  set lane_name [$lane getName]
  foreach outline [lsort -index 0 $outlines] {
    set name [lindex $outline 0]
    set row [format "%-8s %-24s %8.3f" $lane_name $name [expr {$sram_watts($name) * 1e3}]]
    foreach net_name {VDD VSS} {
      set vias $sram_vias($lane_name,$name,$net_name)
      append row [format " %6d %6d %8.3f" $sram_straps($lane_name,$name,$net_name) $vias \
        [expr {$sram_watts($name) / $supply / $vias * 1e3}]]
    }
    puts $handle $row
  }
}

puts $handle ""
foreach case {cells spread} lane_power [list $lane_cells_scaled $lane_mw] {
  set expected_amps [expr {8 * $lane_power / $supply}]
  puts $handle [format "Sink current %-6s VDD %.2f mA, VSS %.2f mA, expected %.2f mA" $case \
    [expr {$sink_amps($case,VDD) * 1e3}] [expr {$sink_amps($case,VSS) * 1e3}] $expected_amps]
  foreach net_name {VDD VSS} {
    if {abs($sink_amps($case,$net_name) * 1e3 - $expected_amps) > 0.001 * $expected_amps} {
      lappend failed "$case $net_name sink current [format %.2f [expr {$sink_amps($case,$net_name) * 1e3}]] mA"
    }
  }
}

proc drop_row {label net_name found} {
  global supply
  lassign $found drop pin x y
  return [format "%-24s %-4s %8.2f %7.3f  %s at (%s, %s)" $label $net_name \
    [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $pin $x $y]
}

proc percent {found} {
  global supply
  return [format %.2f [expr {100.0 * [lindex $found 0] / $supply}]]
}

puts $handle ""
puts $handle [format "%-24s %-4s %8s %7s  %s" case rail drop_mV drop_% worst_pin]
foreach case $cases label $labels {
  foreach net_name {VDD VSS} {
    puts $handle [drop_row $label $net_name $worst($case,$net_name)]
  }
}
foreach net_name {VDD VSS} {
  set judged [percent $worst(cells,$net_name)]
  if {$judged > $limit_pct} {
    lappend failed "$net_name $judged% over $limit_pct%"
  }
}

puts $handle ""
puts $handle "Worst drop at a lane sink"
puts $handle ""
foreach case [lrange $cases 0 1] label [lrange $labels 0 1] {
  foreach net_name {VDD VSS} {
    puts $handle [drop_row $label $net_name $entry($case,$net_name)]
  }
}

puts $handle ""
puts $handle "Worst drop at the top's own cells"
puts $handle ""
foreach case $cases label $labels {
  foreach net_name {VDD VSS} {
    puts $handle [drop_row $label $net_name $own($case,$net_name)]
  }
}

puts $handle ""
set expected(cells)  [expr {8 * $lane_cells_scaled * 1e-3 + $top_watts}]
set expected(spread) [expr {8 * $lane_mw * 1e-3 + $top_watts}]
set expected(alone)  $top_watts
foreach case $cases {
  foreach net_name {VDD VSS} {
    puts $handle [format "Solver power %-6s %s  %.2f mW, expected %.2f mW" $case $net_name \
      [expr {$psm_watts($case,$net_name) * 1e3}] [expr {$expected($case) * 1e3}]]
    if {abs($psm_watts($case,$net_name) - $expected($case)) > 0.01 * $expected($case)} {
      lappend failed "$case $net_name solver power [format %.1f [expr {$psm_watts($case,$net_name) * 1e3}]] mW"
    }
  }
}
close $handle

set summary "VDD [percent $worst(cells,VDD)]%, VSS [percent $worst(cells,VSS)]% with the lanes at their cells,\
 [percent $entry(cells,VDD)]% and [percent $entry(cells,VSS)]% at the lane pins\
 (spread [percent $worst(spread,VDD)]% and [percent $worst(spread,VSS)]%,\
 [percent $entry(spread,VDD)]% and [percent $entry(spread,VSS)]% at the lane pins;\
 top alone [percent $worst(alone,VDD)]% and [percent $worst(alone,VSS)]%)"
if {[llength $failed] > 0} {
  fail "[join $failed {, }]; $summary"
}
puts "PASS  ntt_ir_top: $summary"
