# =============================================================================
# clock_picture.tcl
# Clock tree of one level drawn over its layout
# =============================================================================

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

set nets  [dict create]
set cells [dict create]
set tree [open $::env(CLOCK_TREE)]
gets $tree
while {[gets $tree line] >= 0} {
  lassign [split $line \t] clock kind pin cell net
  if {$net ne "-"} {
    dict set nets $net 1
  }
  if {$kind in {buffer gate}} {
    dict set cells [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }
}
close $tree
if {![dict size $nets] || ![dict size $cells]} {
  puts "Error: no clock nets or cells in $::env(CLOCK_TREE)"
  exit 1
}

set block [ord::get_db_block]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "Error: no net $name in $::env(CLOCK_DEF)"
    exit 1
  }
}
foreach name [dict keys $cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: no cell $name in $::env(CLOCK_DEF)"
    exit 1
  }
}
puts "Tree of [dict size $nets] nets and [dict size $cells] cells found in the layout"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Signal and supply wires are hidden, so the clock nets show over the dimmed cells.
save_image -width $::env(CLOCK_PICTURE_PIXELS) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(CLOCK_PICTURE)
