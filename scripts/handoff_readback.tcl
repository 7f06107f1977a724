# =============================================================================
# handoff_readback.tcl
# Timing of both levels from the hand-off views alone
# =============================================================================

set dir     $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set modes   $::env(HANDOFF_MODES)
set timed   func

# A step that fails ends the session, since the steps after it would read a
# design that is not the hand-off's.
proc step {name body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL  sta $name: [string trim $message]"
    exit 1
  }
  puts "DONE  $name"
}

# A slack of a microsecond or more means that no path was timed.
proc worst {corner side} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  if {abs($slack) >= 1e-6} {
    error "no $side path is timed at the $corner corner"
  }
  format %.1f [expr {$slack * 1e12}]
}

# Every driver that the SPEF leaves out must be one without a load.
proc annotation {design} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set section ""
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      if {$kind eq "partially unannotated" && $count > 0} {
        error "$count drivers of $design are partly annotated"
      }
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend missing $name
    }
  }
  # The spare cells' outputs are open, so their drivers have no net.
  set loaded 0
  foreach name $missing {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "NULL"} {
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
      puts "unannotated driver with loads: $name"
    }
  }
  if {$loaded} {
    error "$loaded loaded drivers of $design have no parasitics"
  }
  puts "RESULT $design unannotated [llength $missing]"
}

# One level from its netlist, parasitics and constraints. The constraints
# that are not timed are read last, over the timed mode, and linking the
# next level clears them all.
proc level {design} {
  global dir corners modes timed

  step "$design netlist" {
    read_verilog $dir/$design.v
    if {![link_design -no_black_boxes $design]} {
      error "$design does not link"
    }
    puts "RESULT $design instances [llength [get_cells *]]"
  }

  step "$design parasitics" {
    foreach corner $corners {
      read_spef -corner $corner $dir/${design}_$corner.spef
    }
    annotation $design
  }

  step "$design $timed constraints" {
    read_sdc $dir/${design}_$timed.sdc
  }

  step "$design timing" {
    foreach corner $corners {
      puts "RESULT $design setup $corner [worst $corner max]"
      puts "RESULT $design hold $corner [worst $corner min]"
    }
    report_checks -path_delay max -scenes [lindex $corners 0] -format end -group_path_count 3
    report_checks -path_delay min -scenes [lindex $corners end] -format end -group_path_count 3
  }

  foreach mode $modes {
    if {$mode ne $timed} {
      step "$design $mode constraints" {
        read_sdc $dir/${design}_$mode.sdc
      }
    }
    step "$design $mode budgets" {
      read_sdc $dir/${design}_budgets_$mode.sdc
    }
  }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

step "libraries" {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(HANDOFF_KIT_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $dir/ntt_lane_$corner.lib
  }
}

# -----------------------------------------------------------------------------
# Tile on the lane views, then the lane
# -----------------------------------------------------------------------------

# The tile links first, while ntt_lane is a Liberty cell alone. Once the
# lane's netlist is read, ntt_lane would link as that module.
level ntt_tile
level ntt_lane

# -----------------------------------------------------------------------------
# Views read but not timed
# -----------------------------------------------------------------------------

step "ntt_tile timing views" {
  foreach corner $corners {
    read_liberty -corner $corner $dir/ntt_tile_$corner.lib
  }
}

step "netlists with supply pins" {
  read_verilog $dir/ntt_lane.pg.v
  read_verilog $dir/ntt_tile.pg.v
}

puts "END"
