# =============================================================================
# clock_budget.tcl
# Clock tree of one level traced at one corner
# =============================================================================

set out    $::env(CLOCK_OUT)
set corner $::env(CLOCK_CORNER)
set_thread_count 4
file mkdir $out
file delete $out/tree.tsv $out/nets.tsv $out/power.tsv $out/summary.tsv

proc fail {reason} {
  puts "FAIL  ntt_clock_budget: $::env(CLOCK_LEVEL) $::corner: $reason"
  exit 1
}

foreach input [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_DEF) $::env(CLOCK_SPEF) \
                 $::env(CLOCK_SDC) $::env(CLOCK_TIMER_TCL)] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
set activity [expr {[info exists ::env(CLOCK_ACTIVITY)] ? $::env(CLOCK_ACTIVITY) : ""}]
if {$activity ne "" && ![file exists $activity]} {
  fail "missing input $activity"
}

source $::env(CLOCK_TIMER_TCL)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The SDC asks for arrivals, after which the timer keeps its reduced nets,
# so the extraction is read again as sign-off does.
read_spef $::env(CLOCK_SPEF)

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

set scene [sta::cmd_scene]

proc femto {farad} {
  format %.3f [expr {$farad * 1e15}]
}

proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    fail "no arrival at [get_full_name $pin]"
  }
  list $early $late [get_property $pin slew_max_rise]
}

proc sink_kind {cell pin_name} {
  if {[string match ICG* $cell]} {
    return gate
  }
  if {[string match fakeram* $cell]} {
    return sram
  }
  if {$cell eq "ntt_lane"} {
    return lane
  }
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} {
    return unknown
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    return buffer
  }
  if {[get_property $lib_cell is_sequential]} {
    return register
  }
  return logic
}

set tree [open $out/tree.tsv w]
set nets [open $out/nets.tsv w]
puts $tree [join {clock kind pin cell net driver early late slew pin_ff} \t]
puts $nets [join {clock net driver driver_cell loads pin_ff wire_ff total_ff} \t]
set clock_cells [dict create]

foreach clock_name $::env(CLOCK_PORTS) {
  set port [get_ports $clock_name]
  lassign [arrival $port] early late slew
  puts $tree [join [list $clock_name port $clock_name port $clock_name - $early $late $slew 0] \t]
  set drivers [list $port]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set driver_name [get_full_name $driver]
      set net [get_nets -of_objects $driver]
      if {$net eq ""} {
        fail "no net on $driver_name"
      }
      set net_name [get_full_name $net]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {$driver_name eq $clock_name} {
        set driver_cell port
      } else {
        set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
      }
      puts $nets [join [list $clock_name $net_name $driver_name $driver_cell [llength $loads] \
        [femto [$net pin_capacitance $scene max]] [femto [$net wire_capacitance $scene max]] \
        [femto [$net capacitance $scene max]]] \t]
      foreach load $loads {
        set inst [get_cells -of_objects $load]
        set cell [get_property $inst ref_name]
        set pin_name [get_property $load lib_pin_name]
        set kind [sink_kind $cell $pin_name]
        lassign [arrival $load] early late slew
        set port [$load liberty_port]
        if {$port eq "NULL"} {
          fail "no library pin for [get_full_name $load]"
        }
        puts $tree [join [list $clock_name $kind [get_full_name $load] $cell $net_name $driver_name \
          $early $late $slew [femto [$port capacitance NULL max]]] \t]
        if {$kind ni {gate buffer}} {
          continue
        }
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {$kind eq "gate"} {
          set output [get_pins [get_full_name $inst]/GCLK]
        }
        lassign [arrival $output] early late slew
        puts $tree [join [list $clock_name ${kind}_out [get_full_name $output] $cell - \
          [get_full_name $load] $early $late $slew 0] \t]
        dict set clock_cells [get_full_name $inst] $clock_name
        lappend next $output
      }
    }
    set drivers $next
  }
}
close $tree
close $nets

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

proc power_row {out inst group} {
  set figures [sta::instance_power $inst $::scene]
  puts $out [join [concat [list $group [string map {\\ {}} [get_full_name $inst]] \
    [get_property $inst ref_name]] $figures] \t]
}

# Power is read at the typical corner with sign-off's activity alone.
if {$activity ne ""} {
  namespace eval ::so {}

  # Sign-off's activity file calls the timer's internal setters, which this
  # timer does not have. The same figures go through set_power_activity, in
  # transitions per picosecond.
  if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
      set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
      set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    }
  }
  source $activity
  set power [open $out/power.tsv w]
  puts $power [join {group instance cell internal_w switching_w leakage_w total_w} \t]

  # Sign-off's clock group is every cell with a clock on an output.
  set clock_group [dict create]
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      dict set clock_group [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach name [dict keys $clock_group] {
    power_row $power [get_cells $name] clock
  }
  set registers [all_registers -cells]
  foreach inst $registers {
    power_row $power $inst sequential
  }

  # With every data pin of the registers held still, what stays is the
  # power of the clock pins and leakage.
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [llength [get_property $pin clocks]]} {
        continue
      }
      if {[get_property $pin direction] in {input output}} {
        sta::set_power_pin_activity $pin 0 0
      }
    }
  }
  foreach inst $registers {
    power_row $power $inst clock_pin
  }
  close $power
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set summary [open $out/summary.tsv w]
puts $summary "level\t$::env(CLOCK_LEVEL)"
puts $summary "corner\t$corner"
puts $summary "clock_cells\t[dict size $clock_cells]"
puts $summary "spef\t$::env(CLOCK_SPEF)"
close $summary
puts "PASS  ntt_clock_budget: $::env(CLOCK_LEVEL) $corner traced"
