# =============================================================================
# check_placed.tcl
# Legal macros and connected supplies of a placed level
# =============================================================================

set level [expr {[info exists ::env(PLACED_LEVEL)] ? $::env(PLACED_LEVEL) : "lane"}]
if {$level ni {lane tile}} {
  puts "FAIL  setup: PLACED_LEVEL is $level, not lane or tile"
  exit 2
}
set results build/ntt_$level/results/asap7/ntt_$level/base

set def_file [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$results/3_3_place_gp.def"}]
set lane_lef build/ntt_lane/results/asap7/ntt_lane/base/ntt_lane.lef

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

set failures 0

proc verdict {rule passed text} {
  if {$passed} {
    puts [format "PASS  %-16s %s" $rule $text]
  } else {
    puts [format "FAIL  %-16s %s" $rule $text]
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

foreach file [concat $lefs [list $def_file]] {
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
set tech  [ord::get_db_tech]
set grid  [$tech getManufacturingGrid]
set die   [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Placed, inside the die, on the manufacturing grid, flipped but never turned
set unplaced {}
set outside  {}
set off_grid {}
set turned   {}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside $name
  }
  lassign [$macro getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend off_grid $name
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend turned "$name [$macro getOrient]"
  }
}
verdict macro_placed  [expr {[llength $macros] > 0 && ![llength $unplaced]}] \
  "[llength $macros] macros, unplaced: [few $unplaced]"
verdict macro_inside  [expr {![llength $outside]}] "outside the die: [few $outside]"
verdict macro_grid    [expr {![llength $off_grid]}] "off the $grid-unit grid: [few $off_grid]"
verdict macro_turn    [expr {![llength $turned]}] "turned by 90 degrees: [few $turned]"

# No two macros overlap
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
verdict macro_overlap [expr {![llength $overlaps]}] "overlapping: [few $overlaps]"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every instance on a supply net of its own kind
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
verdict supply_nets [expr {"VDD" in $supply_nets && "VSS" in $supply_nets}] \
  "supply nets: [few $supply_nets]"

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off their net: [few $loose]"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_placed: $failures rules failed"
  exit 1
}
puts "check_placed: every rule passed"
exit 0
