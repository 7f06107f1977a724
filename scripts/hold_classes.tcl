# =============================================================================
# hold_classes.tcl
# Hold buffers of one tile database, traced and timed
# =============================================================================

source [file join [file dirname [info script]] timing_dump.tcl]

set out   $::env(HOLD_OUT)
set label $::env(HOLD_LABEL)
set flat  [expr {$::env(HOLD_DESIGN) eq "flat"}]
set timed [expr {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""}]
set_thread_count 4
file mkdir $out
file delete $out/$label.summary.tsv

proc fail {reason} {
  puts "FAIL  ntt_hold_classes: $::label: $reason"
  exit 1
}

foreach input $::env(HOLD_INPUTS) {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}

source $::env(HOLD_TIMER_TCL)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# A database holds the lanes as macros with their timing views, as sign-off
# times the tile. The flat design links the lanes' own netlists, so that a
# path from or to a lane starts or ends at a register inside it.
if {$flat} {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
if {$flat} {
  read_verilog $::env(HOLD_LANE_NETLIST)
  read_verilog $::env(HOLD_NETLIST)
  link_design -hier ntt_tile
} else {
  read_db $::env(HOLD_DESIGN)
}

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------

set kinds [dict create]

# buffer, register, lane, logic or none, by master
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set cell [get_lib_cells -quiet */$name]
    if {[$master isBlock]} {
      set kind lane
    } elseif {$cell eq ""} {
      set kind none
    } elseif {[get_property [lindex $cell 0] is_buffer]} {
      set kind buffer
    } elseif {[get_property [lindex $cell 0] is_sequential]} {
      set kind register
    } else {
      set kind logic
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc is_hold {name} {
  regexp {^hold\d+$} $name
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return $iterm
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Back from a buffer through every buffer to the first driver that is not
# one: {kind instance pin hold_buffers other_buffers}
proc chain_driver {buffer} {
  set hold 0
  set other 0
  set iterm [signal_pin $buffer input]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none "" "" $hold $other]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $hold $other]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list none "" "" $hold $other]
    }
    set inst [$driver getInst]
    set kind [kind $inst]
    if {$kind ne "buffer"} {
      return [list $kind [$inst getName] [[$driver getMTerm] getName] $hold $other]
    }
    if {[is_hold [$inst getName]]} {
      incr hold
    } else {
      incr other
    }
    set iterm [signal_pin $inst input]
  }
}

# Forward from a buffer through every buffer to the loads that are not
# buffers: {kind instance pin nearest_buffer} each
proc chain_loads {buffer} {
  set loads {}
  set waiting [list $buffer]
  while {[llength $waiting]} {
    set source [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set net [[signal_pin $source output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName] "" [$source getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind $inst]
      if {$kind eq "buffer"} {
        lappend waiting $inst
      } else {
        lappend loads [list $kind [$inst getName] [[$iterm getMTerm] getName] [$source getName]]
      }
    }
  }
  return $loads
}

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

# Each hold buffer with its chain's driver, and each load of the chain
# behind it. The flat design reads the trace of the final database instead.
set loads_to_time {}
if {!$flat} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffers_file [open $out/$label.buffers.tsv w]
  set loads_file   [open $out/$label.loads.tsv w]
  puts $buffers_file [join {buffer master area_um2 driver_kind driver driver_pin hold_before other_before loads} \t]
  puts $loads_file   [join {buffer load_kind load load_pin nearest_buffer} \t]
  set count 0
  foreach inst [$block getInsts] {
    if {![is_hold [$inst getName]]} {
      continue
    }
    if {[kind $inst] ne "buffer"} {
      fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    }
    incr count
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    lassign [chain_driver $inst] driver_kind driver driver_pin hold other
    set loads [chain_loads $inst]
    puts $buffers_file [join [list [$inst getName] [$master getName] [format %.6f $area] \
                                $driver_kind $driver $driver_pin $hold $other [llength $loads]] \t]
    foreach load $loads {
      lassign $load load_kind load_inst load_pin nearest
      puts $loads_file [join [list [$inst getName] $load_kind $load_inst $load_pin $nearest] \t]
      lappend loads_to_time [list $load_kind $load_inst $load_pin $nearest]
    }
  }
  close $buffers_file
  close $loads_file
  puts "$label: $count hold buffers"
} else {
  set lane_chains [dict create]
  set handle [open $::env(HOLD_TRACE).buffers.tsv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] buffer master area driver_kind
    if {$driver_kind eq "lane"} {
      dict set lane_chains $buffer 1
    }
  }
  close $handle
  set handle [open $::env(HOLD_TRACE).loads.tsv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] buffer load_kind load_inst load_pin nearest
    if {[dict exists $lane_chains $buffer] || $load_kind eq "lane"} {
      lappend loads_to_time [list $load_kind $load_inst $load_pin $nearest]
    }
  }
  close $handle
}

set summary [list design $::env(HOLD_DESIGN) loads_traced [llength $loads_to_time]]
if {!$flat} {
  lappend summary hold_buffers $count
}

if {!$timed} {
  write_summary $out/$label.summary.tsv $summary
  exit 0
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The tile's parasitics are sign-off's own extraction. The constraints come
# after them, so that the port budgets count from the loaded clock tree, and
# the parasitics are read again because the constraints drop the port loads.
proc read_parasitics {} {
  read_spef $::env(HOLD_SPEF)
  if {$::flat} {
    foreach instance $::env(HOLD_LANES) {
      read_spef -path $instance $::env(HOLD_LANE_SPEF)
    }
  }
}

# The port budgets count from the register that sign-off took for each
# clock. The registers nearest the mean clock arrival lie a few fs apart, so
# the router's timer and sign-off's may each take another one.
set followed [dict create]
set handle [open $::env(HOLD_SIGNOFF_PATHS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^nearest\t([^,\t]+),(\S+)$} $line -> clock register]} {
    dict set followed $clock $register
  }
}
close $handle
if {![dict size $followed]} {
  fail "no port budget register in $::env(HOLD_SIGNOFF_PATHS)"
}
budget_reference::install [expr {$flat ? $::env(HOLD_LANES) : {}}] $followed

read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics

# Sign-off's register must be a sink of the session's tree near its mean,
# or the facts belong to another layout.
set references [budget_reference::summary]
set reference_pairs {}
dict for {clock register} $followed {
  if {![dict exists $references reference_$clock] || [dict get $references reference_$clock] ne $register} {
    fail "port budgets of $clock do not count from sign-off's register $register"
  }
  set off [expr {[dict get $references reference_arrival_$clock] - [dict get $references top_mean_$clock]}]
  if {abs($off) > 0.5} {
    fail [format "sign-off's port budget register %s sits %+.3f ps from the mean of %s here" $register $off $clock]
  }
  foreach {key pin} [list reference $register own_reference [dict get $references own_reference_$clock]] {
    set early none
    foreach entry [pin_times report_arrival [get_pins $pin]] {
      lassign $entry entry_clock edge rise_early
      if {$entry_clock eq $clock && $edge eq "^"} {
        set early $rise_early
      }
    }
    lappend reference_pairs ${key}_$clock $pin ${key}_early_$clock $early
  }
}

# Unread outputs have no net in the parasitics and are harmless. An
# unannotated driver with a load is not.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  fail "parasitic annotation report unread"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "unannotated driver $name not found"
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
    if {[get_property $pin direction] eq "input"} {
      incr loaded
      puts "Unannotated driver with a load: $name"
      break
    }
  }
}
if {$loaded} {
  fail "$loaded drivers with loads have no parasitics"
}

# -----------------------------------------------------------------------------
# Hold paths through the chains
# -----------------------------------------------------------------------------

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# The worst hold path from the chain's driver through its nearest buffer to
# one load, with the clock arrivals and the delay split by kind: {start end
# slack launch start_delay hold_buffers hold_delay other_cells wires arrival
# capture capture_early uncertainty crpr library required}
proc hold_path {load_kind load_inst load_pin nearest} {
  set through [get_pins -quiet $nearest/Y]
  if {$load_kind eq "port"} {
    set target [list -to [get_ports -quiet $load_inst]]
  } elseif {$load_kind eq "register"} {
    set target [list -to [get_pins -quiet $load_inst/$load_pin]]
  } else {
    set target [list -through [get_pins -quiet $load_inst/$load_pin]]
  }
  if {$through eq "" || [lindex $target 1] eq ""} {
    fail "pin of $nearest or $load_inst/$load_pin not found"
  }
  set ends [find_timing_paths -path_delay min -through $through {*}$target \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]

  # Launch at the start's clock pin, or at the port's arrival
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set pins [[$end path] pins]
  set launch $first
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    if {[get_full_name [lindex $pins $index]] eq $start_name} {
      set launch [get_property [lindex $pins [expr {$index + 1}]] arrival_min_rise]
      break
    }
  }

  set hold_buffers 0
  set hold_delay 0.0
  set other_cells 0.0
  set wires 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [lindex $points [expr {$index - 1}]]
    set to   [lindex $points $index]
    set from_name [get_full_name [get_property $from pin]]
    set to_name   [get_full_name [get_property $to pin]]
    set delay [expr {[get_property $to arrival] - [get_property $from arrival]}]
    set cell [instance_of $to_name]
    if {$cell ne [instance_of $from_name] || [get_property [get_property $to pin] direction] ne "output"} {
      set wires [expr {$wires + $delay}]
    } elseif {[is_hold $cell]} {
      incr hold_buffers
      set hold_delay [expr {$hold_delay + $delay}]
    } else {
      set other_cells [expr {$other_cells + $delay}]
    }
  }

  set capture [$end target_clk_arrival]
  set capture_early [get_property [get_property $end endpoint_clock_pin] arrival_min_rise]
  set crpr    [$end check_crpr]
  set library [$end margin]
  set required [$end data_required_time]
  set uncertainty [expr {$required - $capture - $crpr - $library}]
  return [list $start_name [get_full_name [get_property $end endpoint]] [ps [$end slack]] \
            [format %.3f $launch] [format %.3f [expr {$first - $launch}]] $hold_buffers \
            [format %.3f $hold_delay] [format %.3f $other_cells] [format %.3f $wires] \
            [ps [$end data_arrival_time]] [ps $capture] [format %.3f $capture_early] [ps $uncertainty] \
            [ps $crpr] [ps $library] \
            [ps $required]]
}

set paths_file [open $out/$label.paths.tsv w]
puts $paths_file [join {load_kind load load_pin nearest_buffer start end slack_ps launch_ps start_delay_ps \
                        hold_buffers hold_delay_ps other_cells_ps wires_ps arrival_ps capture_ps \
                        capture_early_ps uncertainty_ps crpr_ps library_ps required_ps} \t]
set timed_loads [dict create]
set unreached 0
foreach load $loads_to_time {
  lassign $load load_kind load_inst load_pin nearest
  set key "$load_inst/$load_pin $nearest"
  if {[dict exists $timed_loads $key]} {
    continue
  }
  dict set timed_loads $key 1
  set path [hold_path $load_kind $load_inst $load_pin $nearest]
  if {![llength $path]} {
    incr unreached
    set path [lrepeat 16 none]
  }
  puts $paths_file [join [concat [list $load_kind $load_inst $load_pin $nearest] $path] \t]
}
close $paths_file

with_output_to_variable worst {report_worst_slack -min -digits 3}
write_summary $out/$label.summary.tsv [concat $summary [list sdc $::env(HOLD_SDC) hold_worst_ps [lindex $worst end] \
  unannotated_drivers $unannotated loads_timed [dict size $timed_loads] loads_without_path $unreached] \
  $reference_pairs]
