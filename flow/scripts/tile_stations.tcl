# =============================================================================
# tile_stations.tcl
# Port stations by their edges and key-stream repeaters
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set strip [expr {round($::env(EDGE_STRIP) * $dbu)}]

# -----------------------------------------------------------------------------
# Station areas
# -----------------------------------------------------------------------------

# The register-file stations share the north strip above the lanes and
# channels, over which their ports are spread. The key-stream stations stand
# in the parts of the west and east strips beside the middle row, which the
# key stream crosses.
set lane_nm ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_nm [[$inst getMaster] getHeight]
    break
  }
}
if {$lane_nm eq ""} {
  error "tile_stations: no lane instance found"
}
set row_bottom  [expr {([$die yMin] + [$die yMax] - $lane_nm) / 2}]
set row_top     [expr {$row_bottom + $lane_nm}]
set north_left  [expr {[$die xMin] + $strip}]
set north_right [expr {[$die xMax] - $strip}]
set north       [expr {[$die yMax] - $strip}]

set areas [dict create \
  register_file [list $north_left $north $north_right [$core yMax]] \
  key_in        [list [$core xMin] $row_bottom [expr {[$die xMin] + $strip}] $row_top] \
  key_out       [list [expr {[$die xMax] - $strip}] $row_bottom [$core xMax] $row_top]]

# -----------------------------------------------------------------------------
# Station cells
# -----------------------------------------------------------------------------

# A station holds the registers next to its ports and the gates between
# them and the ports: all that an input reaches and all that reaches an
# output, up to the first register.
proc station_cells {inputs outputs} {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -flat -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -flat -only_cells]
  }
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}

set ports [dict create \
  register_file [list [get_ports -filter "direction == input" coef_*] \
                      [get_ports -filter "direction == output" coef_*]] \
  key_in        [list [get_ports ks_in_*] {}] \
  key_out       [list {} [get_ports ks_out_*]]]

set members [dict create]
foreach station $::env(STATIONS) {
  dict set members $station [station_cells {*}[dict get $ports $station]]
  if {![llength [dict get $members $station]]} {
    error "tile_stations: no cell next to the ports of $station"
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Ports of one interface are spread evenly over a stretch of their edge, in
# the order of their names, on the tracks of their layer. Left to the pin
# placer, they bunch where the first placement put their registers, and the
# buses that leave them crowd one channel.
proc spread {count first last layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin tracks step
  set pitch [expr {(($last - $first) / $count / $step) * $step}]
  set place [expr {$first + ($last - $first - ($count - 1) * $pitch) / 2}]
  set place [expr {$origin + (($place - $origin) / $step) * $step}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$place + $i * $pitch}]
  }
  return $places
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# The register-file input and output ports alternate along the north edge.
# The output selects are copied for each 64 bits in order, so each copy
# drives a short stretch of the edge.
set vertical   [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set top        [expr {[$die yMax] / double($dbu)}]
set in_names   [port_names coef_in_*]
set out_names  [port_names coef_out_*]
if {[llength $in_names] != [llength $out_names]} {
  error "tile_stations: [llength $in_names] register-file inputs and [llength $out_names] outputs do not pair"
}
set in_places  [spread [llength $in_names] $north_left $north_right $vertical x]
lassign [[$block findTrackGrid $vertical] getGridPatternX 0] origin tracks step
set offset     [expr {(([lindex $in_places 1] - [lindex $in_places 0]) / 2 / $step) * $step}]
foreach names [list $in_names $out_names] shift [list 0 $offset] {
  foreach name $names x $in_places {
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) \
      -location [list [expr {($x + $shift) / double($dbu)}] $top] -force_to_die_boundary
  }
}

# Each key-stream bit leaves the east edge at the height at which it entered
# the west edge, so that every hop runs straight across the middle row.
set horizontal [[ord::get_db_tech] findLayer $::env(IO_PLACER_H)]
set right      [expr {[$die xMax] / double($dbu)}]
set west_bits  [port_names ks_in_*]
set east_bits  [port_names ks_out_*]
set bit_height [dict create]
foreach west $west_bits east $east_bits y [spread [llength $west_bits] $row_bottom $row_top $horizontal y] {
  place_pin -pin_name $west -layer $::env(IO_PLACER_H) -location [list 0 [expr {$y / double($dbu)}]] \
    -force_to_die_boundary
  place_pin -pin_name $east -layer $::env(IO_PLACER_H) -location [list $right [expr {$y / double($dbu)}]] \
    -force_to_die_boundary
  dict set bit_height $east $y
}
puts "Pins spread: [llength [port_names coef_*]] register-file, [llength $west_bits] key-stream each side"

# -----------------------------------------------------------------------------
# Key-stream repeaters
# -----------------------------------------------------------------------------

# Each hop from the west to the east station gets a repeater in each channel
# beside the centre cell, at the height of its pins. Repairs would put theirs
# over the lanes, from where legalization moves them into the channels above
# and below the middle row and the hop detours through them. The repeaters
# are placed on free sites here, FIRM so that the placers leave them, and
# dont_touch so that no repair takes them out.
set channel_nm   [expr {([$die dx] - 2 * $strip - 3 * $lane_nm) / 2}]
set west_channel [expr {[$die xMin] + $strip + $lane_nm + $channel_nm / 2}]
set east_channel [expr {[$die xMax] - $strip - $lane_nm - $channel_nm / 2}]

# Sites taken in the rows of the channels, by row
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $row_bottom || [$box yMin] >= $row_top} {
    continue
  }
  foreach centre [list $west_channel $east_channel] {
    if {[$box xMax] > $centre - $channel_nm && [$box xMin] < $centre + $channel_nm} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Rows of the middle row, by their bottom edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_bottom && [$box yMax] <= $row_top} {
    dict lappend rows [$box yMin] $row
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]

# Places a cell on the free site nearest to x in the row that holds y.
proc place_near {inst x y} {
  upvar taken taken rows rows row_height row_height row_origin row_origin
  set bottom [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  set width  [[$inst getMaster] getWidth]
  set used   [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}]
  foreach row [expr {[dict exists $rows $bottom] ? [dict get $rows $bottom] : {}}] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set base [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set shift 0} {$shift < 40} {incr shift} {
      set left  [expr {$base + ($shift % 2 ? -1 : 1) * (($shift + 1) / 2) * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $used {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        dict lappend taken $bottom [list $left $right]
        return
      }
    }
  }
  error "tile_stations: no free site for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

set repeaters {}
if {"key_out" in $::env(STATIONS)} {
  set flops [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [sta::sta_to_db_inst $cell] 1
  }
  foreach inst [dict get $members key_out] {
    if {![dict exists $flops $inst]} {
      continue
    }
    set ends [get_fanout -from [get_pins "[$inst getName]/QN"] -endpoints_only -flat]
    set port [get_full_name [lindex $ends 0]]
    if {[llength $ends] != 1 || ![dict exists $bit_height $port]} {
      error "tile_stations: [$inst getName] reaches no single key-stream port"
    }

    set load [get_pins "[$inst getName]/D"]
    foreach x [list $east_channel $west_channel] {
      set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(KEY_STREAM_REPEATER) \
                      -load_pins $load -buffer_name ks_repeater -net_name ks_hop]]
      place_near $repeater $x [dict get $bit_height $port]
      lappend repeaters $repeater
      set load [get_pins "[$repeater getName]/A"]
    }

    # The gate that feeds the hop joins the west station, so that it stays
    # beside the station register.
    foreach iterm [[[$repeater findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ni [dict get $members key_in]} {
        dict lappend members key_in [$iterm getInst]
      }
    }
  }
  foreach repeater $repeaters {
    $repeater setDoNotTouch 1
  }
  global_connect
  puts "Key-stream repeaters: [llength $repeaters]"
}

# -----------------------------------------------------------------------------
# Lane control registers
# -----------------------------------------------------------------------------

# The registers that drive the lanes' rst_n and cmd_* pins, and the gates at
# their outputs, stand at the centre of those pins, where the lanes' pin
# corners meet. Left to the placer they went to one corner of the centre
# cell: the reset reached u_lane6 with 1.4 ps of its input budget left, and
# later cmd_tw_addr[4] reached u_lane6 and u_lane7 28 ps over it.
set control_pins [get_pins -quiet [list u_lane*/rst_n u_lane*/cmd_*]]
set control_x 0
set control_y 0
foreach pin $control_pins {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set control_x [expr {$control_x + ([$box xMin] + [$box xMax]) / 2}]
  set control_y [expr {$control_y + ([$box yMin] + [$box yMax]) / 2}]
}
set control_x [expr {$control_x / [llength $control_pins]}]
set control_y [expr {$control_y / [llength $control_pins]}]

set control_cells {}
foreach cell [get_fanin -to $control_pins -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend control_cells $inst
  }
}
set control_starts [get_fanin -to $control_pins -startpoints_only -only_cells -flat]
if {[llength $control_cells] > 2 * [llength $control_starts]} {
  error "tile_stations: the lane control pins come from [llength $control_starts] registers through [llength $control_cells] cells"
}

# Each cell takes the nearest row around the centre that has a free site
# within reach.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $control_cells] {
  set placed 0
  for {set step 0} {$step < 40 && !$placed} {incr step} {
    set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $row_height}]
    if {![catch {place_near $inst $control_x [expr {$control_y + $shift}]}]} {
      set placed 1
    }
  }
  if {!$placed} {
    error "tile_stations: no free site for [$inst getName] near the lanes' control pins"
  }
}
puts [format "Lane control: %d registers, %d cells at %.1f %.1f um" [llength $control_starts] \
        [llength $control_cells] [expr {$control_x / double($dbu)}] [expr {$control_y / double($dbu)}]]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

dict for {station insts} $members {
  set region [odb::dbRegion_create $block "${station}_area"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $areas $station]
  set group [odb::dbGroup_create $region "${station}_station"]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Station %-13s %5d cells in %s um" $station [llength $insts] \
          [lmap value [dict get $areas $station] {expr {$value / double($dbu)}}]]
}
