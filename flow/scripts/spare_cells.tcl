# =============================================================================
# spare_cells.tcl
# Spare cell groups on a regular grid
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

# SPARE_CELLS holds {kind master} pairs, placed left to right in one row.
set members {}
set group_width 0
foreach {kind name} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name for $kind"
  }
  lappend members $kind $master
  incr group_width [$master getWidth]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  error "spare_cells: no tie cell $::env(SPARE_TIE_CELL)"
}
incr group_width [$tie_master getWidth]

# -----------------------------------------------------------------------------
# Keep-out areas
# -----------------------------------------------------------------------------

# Macros with the rows' halo around them, and hard placement blockages
set halo_x 0
set halo_y 0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
}
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Fenced regions, such as the tile's station areas, keep out every cell
# that is not in their group, so a group placed inside one joins it.
set fences {}
foreach region_group [$block getGroups] {
  set region [$region_group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region_group]
  }
}

# Cells that stay where they are, such as taps, by the bottom of their row
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# -----------------------------------------------------------------------------
# Free row segments
# -----------------------------------------------------------------------------

# Each row is cut where a keep-out area covers it. A segment is
# {y_low y_high x_low x_high row}.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $keep_out {
    lassign $area ax0 ay0 ax1 ay1
    if {$ay1 <= [$box yMin] || $ay0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$ax1 <= $x0 || $ax0 >= $x1} {
        lappend cut $piece
        continue
      }
      if {$ax0 > $x0} {
        lappend cut [list $x0 $ax0]
      }
      if {$ax1 < $x1} {
        lappend cut [list $ax1 $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 - $x0 >= $group_width} {
      lappend segments [list [$box yMin] [$box yMax] $x0 $x1 $row]
    }
  }
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Grid points stand at the middle of each pitch square of the core. A group
# goes to the free row place nearest its point within the square, so that
# strips and channels narrower than the pitch still get their groups, and
# squares with no free row place get none.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set half  [expr {$pitch / 2}]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set rows    [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - $columns * $pitch) / 2 + $half}]
set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - $rows * $pitch) / 2 + $half}]

# The nearest place for a group of the given width in a square, as
# {distance x row}, or {} where the square has none
proc spare_place {segments x y half width} {
  set best {}
  foreach segment $segments {
    lassign $segment y0 y1 x0 x1 row
    set row_y [expr {($y0 + $y1) / 2}]
    if {abs($row_y - $y) > $half} {
      continue
    }
    set low  [expr {max($x0, $x - $half)}]
    set high [expr {min($x1, $x + $half) - $width}]
    if {$high < $low} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $low), $high)}]
    set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $left $row]
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------

set groups 0
set cells  0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  set y [expr {$y_start + $row_index * $pitch}]
  set near {}
  foreach segment $segments {
    if {abs(([lindex $segment 0] + [lindex $segment 1]) / 2 - $y) <= $half} {
      lappend near $segment
    }
  }
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    set place [spare_place $near $x $y $half $group_width]
    if {![llength $place]} {
      continue
    }
    lassign $place distance left row
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set row_y  [[$row getBBox] yMin]
    set cursor [expr {$origin_x + (($left - $origin_x + $site_width - 1) / $site_width) * $site_width}]

    # A group that would cover a fixed cell starts after it, or ends before
    # it where the row has no room after it.
    set row_end [[$row getBBox] xMax]
    if {[dict exists $fixed $row_y]} {
      foreach span [dict get $fixed $row_y] {
        lassign $span fx0 fx1
        if {$fx1 > $cursor && $fx0 < $cursor + $group_width} {
          set cursor [expr {$fx1 + $group_width <= $row_end ? $fx1 : $fx0 - $group_width}]
        }
      }
    }
    set orient [$row getOrient]
    set prefix "spare_${row_index}_${column}"

    # Tie cell first, then the members on its net
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set group [list $tie]
    foreach {kind master} $members {
      set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend group $inst
      incr cells
    }
    set fence NULL
    foreach area $fences {
      lassign $area fx0 fy0 fx1 fy1 region_group
      if {$cursor >= $fx0 && $cursor < $fx1 && $row_y >= $fy0 && $row_y < $fy1} {
        set fence $region_group
      }
    }

    # Groups are FIRM and placed legally here. Left movable, the detailed
    # placer and its optimizer pushed groups 30 to 50 um out of the crowded
    # ends of the tile's channels.
    foreach inst $group {
      if {$fence ne "NULL"} {
        $fence addInst $inst
      }
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr cursor [[$inst getMaster] getWidth]
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}

# Supply pins of the new cells
global_connect

puts [format "Spare cells: %d groups of %d cells and a tie cell, %d cells, pitch %.1f um" \
        $groups [expr {[llength $members] / 2}] $cells [expr {double($pitch) / $dbu}]]
