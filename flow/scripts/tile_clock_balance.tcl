# =============================================================================
# tile_clock_balance.tcl
# Late port registers brought toward the mean clock arrival
# =============================================================================

# Sign-off holds every register on a port path to within 5% of the period
# of the mean arrival of all registers. The builder leaves the stations at
# the far ends of the edge strips late, behind weak leaves on long wires, so
# the buffers above those registers are upsized until they come within the
# aim or the largest buffer is reached.
set balance_aim    [expr {0.03 * [get_property [get_clocks clk_core] period]}]
set balance_rounds 4
set buffer_steps   {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set balance_levels 3

proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# Midway between the early and late arrival of the rising edge, as the
# port budgets count it, at each corner of the session
proc pin_latencies {pin} {
  set latencies {}
  foreach scene [sta::scenes] {
    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "tile_clock_balance: no rising arrival at [get_full_name $pin]"
    }
    dict set latencies [$scene name] [expr {($early + $late) / 2.0}]
  }
  return $latencies
}

proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# Registers on functional port paths. The scan ports are left out, because
# the functional mode holds the scan enable low and the shift mode allows
# ten times the spread.
set scan_ports [get_ports {scan_en scan_in* scan_out*}]
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $scan_ports} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {$port ni $scan_ports} {
    lappend port_outputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
  dict set port_cells [get_full_name [$pin instance]] 1
}

set sinks [clock_sinks]
set port_sinks [lmap pin $sinks {
  if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
  set pin
}]
puts [format "Clock balance: %d registers, %d on port paths, aim %.1f ps" \
        [llength $sinks] [llength $port_sinks] $balance_aim]

for {set round 1} {$round <= $balance_rounds} {incr round} {
  set totals {}
  foreach pin $sinks {
    dict for {scene latency} [pin_latencies $pin] {
      if {![dict exists $totals $scene]} {
        dict set totals $scene 0.0
      }
      dict set totals $scene [expr {[dict get $totals $scene] + $latency}]
    }
  }
  set means [dict map {scene total} $totals {expr {$total / [llength $sinks]}}]

  # Buffers above the late registers, up to a few levels
  set late 0
  set worst 0.0
  set resize {}
  foreach pin $port_sinks {
    set offset -1e9
    dict for {scene latency} [pin_latencies $pin] {
      set offset [expr {max($offset, $latency - [dict get $means $scene])}]
    }
    set worst [expr {max($worst, $offset)}]
    if {$offset <= $balance_aim} {
      continue
    }
    incr late
    set node $pin
    for {set level 0} {$level < $balance_levels} {incr level} {
      set driver [clock_driver $node]
      if {$driver eq ""} {
        break
      }
      set cell [$driver instance]
      dict set resize [get_full_name $cell] 1
      set node [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $node] != 1} {
        break
      }
    }
  }
  puts [format "Clock balance round %d: means %s ps, latest port register %+.1f ps, %d late, %d buffers" \
          $round [join [dict values [dict map {scene mean} $means {format %.1f $mean}]] /] \
          $worst $late [dict size $resize]]
  if {$late == 0} {
    break
  }

  # One size up for each buffer
  set changed 0
  foreach name [dict keys $resize] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
      continue
    }
    set step [lsearch -exact $buffer_steps $size]
    if {$step < 0 || $step == [llength $buffer_steps] - 1} {
      continue
    }
    replace_cell $cell [lindex $buffer_steps [expr {$step + 1}]]_$flavor
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
