# =============================================================================
# eco_place.tcl
# Fill-run placement of ECO cells on a routed block
# =============================================================================

# Each cell takes the run of fill cells nearest to its target that is wide
# enough for it, so that no other cell moves. The row gives the cell its
# orientation, and the rest of a lifted run is filled again.
proc eco_legalize {targets} {
  set block [ord::get_db_block]
  set fill_rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] fx fy
      dict lappend fill_rows $fy [list $fx [[$inst getMaster] getWidth] $inst]
    }
  }
  dict for {fy fills} $fill_rows {
    dict set fill_rows $fy [lsort -integer -index 0 $fills]
  }
  set row_orient [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict set row_orient $ry [$row getOrient]
  }

  set lifted 0
  foreach {cell target} $targets {
    lassign $target x y
    set width [[$cell getMaster] getWidth]
    set best ""
    dict for {fy fills} $fill_rows {
      set dy [expr {abs($fy - $y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }

      # Runs of abutting fill cells in this row
      set count [llength $fills]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $fills $first] start
        set end $start
        set last $first
        while {$last < $count} {
          lassign [lindex $fills $last] fx fw
          if {$fx != $end} {
            break
          }
          set end [expr {$fx + $fw}]
          incr last
          if {$end - $start >= $width} {
            break
          }
        }
        if {$end - $start < $width} {
          set first [expr {$last - 1}]
          continue
        }
        set cost [expr {abs($start - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $fy $first $last $start]
        }
      }
    }
    if {$best eq ""} {
      error "ECO: no room for [$cell getName]"
    }

    lassign $best cost fy first last start
    set fills [dict get $fill_rows $fy]
    foreach fill [lrange $fills $first [expr {$last - 1}]] {
      odb::dbInst_destroy [lindex $fill 2]
      incr lifted
    }
    dict set fill_rows $fy [lreplace $fills $first [expr {$last - 1}]]
    $cell setOrient [dict get $row_orient $fy]
    $cell setLocation $start $fy
    $cell setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  puts "ECO place: [expr {[llength $targets] / 2}] cells placed, $lifted fill cells lifted under them"
}
