# =============================================================================
# spare_list.tcl
# Spare cells of a layout listed by group
# =============================================================================

proc fail {text} {
  puts "FAIL  spare list: $text"
  exit 2
}

foreach name {SPARE_DEF SPARE_LEFS SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SPARE_LEFS) [list $::env(SPARE_DEF)]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(SPARE_DEF)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $::env(SPARE_OUT)

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# A spare is free while each input is on a net that only a tie cell drives
# and no output is connected.
proc spare_state {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return used
      }
      continue
    }
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]]} {
      return used
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      if {![string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
        return used
      }
      set tied 1
    }
    if {!$tied} {
      return open
    }
  }
  return free
}

set counted 0
set counted_area 0.0
set spare_area 0.0
set excluded [dict create]
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set name   [$inst getName]
  if {[regexp {^spare_([0-9]+)_([0-9]+)_([A-Za-z0-9]+)$} $name -> row column kind]} {
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    set state [expr {[string match CORE_TIE* $type] ? "tie" : [spare_state $inst]}]
    lappend spares [list $row $column $kind [$master getName] $name $x $y [$inst getPlacementStatus] $state]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {![string match CORE* $type]} {
    dict incr excluded macro
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    dict incr excluded fill
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    dict incr excluded tap
  } elseif {[string match DECAP* [$master getName]]} {
    dict incr excluded decap
  } else {
    incr counted
    set counted_area [expr {$counted_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

# -----------------------------------------------------------------------------
# List
# -----------------------------------------------------------------------------

set spares [lsort -integer -index 1 $spares]
set spares [lsort -integer -index 0 $spares]
set list_file [open $::env(SPARE_OUT)/spares.tsv w]
puts $list_file "group\tkind\tcell\tinstance\tx_um\ty_um\tstatus\tstate"
puts [format "%-9s %-6s %-24s %-26s %9s %9s  %s" group kind cell instance x_um y_um state]
foreach spare $spares {
  lassign $spare row column kind cell name x y status state
  set group "${row}_${column}"
  puts $list_file [join [list $group $kind $cell $name [format %.3f $x] [format %.3f $y] $status $state] \t]
  puts [format "%-9s %-6s %-24s %-26s %9.3f %9.3f  %s" $group $kind $cell $name $x $y $state]
}
close $list_file

# -----------------------------------------------------------------------------
# Rows and counts for the distance check
# -----------------------------------------------------------------------------

set row_file [open $::env(SPARE_OUT)/rows.tsv w]
puts $row_file "x_um\ty_um\tsite_um\tsites\theight_um"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  puts $row_file [join [list [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[$site getWidth] / $dbu}] \
                             [$row getSiteCount] [expr {[$site getHeight] / $dbu}]] \t]
}
close $row_file

set count_file [open $::env(SPARE_OUT)/counts.tsv w]
puts $count_file "design\t[$block getName]"
puts $count_file "counted\t$counted"
dict for {kind number} $excluded {
  puts $count_file "excluded $kind\t$number"
}
close $count_file

puts [format "Design %s: %d standard cells counted (%.1f um2), %d spare cells with their ties (%.1f um2), excluded %s" \
        [$block getName] $counted $counted_area [llength $spares] $spare_area $excluded]
