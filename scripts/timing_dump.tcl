# =============================================================================
# timing_dump.tcl
# Clock arrivals, lane pin times and paths written as text
# =============================================================================

# {clock edge rise_early rise_late fall_early fall_late} for each clock edge
# at the pin, from report_arrival or report_required. A lane pin whose inner
# net has no load is refused by the timer and gets no time.
proc pin_times {command pin} {
  if {[catch {with_output_to_variable text [list $command -digits 3 $pin]}]} {
    return {}
  }
  set found {}
  foreach {line clock edge rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    lappend found [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}

proc first_value {text} {
  if {[regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    return $value
  }
  return "none"
}

proc pin_group {name instances default} {
  set head [lindex [split $name /] 0]
  if {$head in $instances} {
    return $head
  }
  return $default
}

# Register clock pins of every clock, rising edge, early and late arrival and
# slew. The banks and clock gates are no sinks of the tree.
proc write_clock_pins {file_name instances default} {
  set out [open $file_name w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if {[string match fakeram* $cell] || [string match ICG* $cell]} {
        continue
      }
      set name [get_full_name $pin]
      if {[catch {get_property $pin slew_max} slew]} {
        set slew nan
      }
      foreach entry [pin_times report_arrival $pin] {
        lassign $entry entry_clock edge early late
        if {$entry_clock eq $clock_name && $edge eq "^"} {
          puts $out [join [list $clock_name [pin_group $name $instances $default] $name $early $late $slew] "\t"]
        }
      }
    }
  }
  close $out
}

# Latest arrival at each lane input and required time at each lane output
proc write_lane_pins {file_name instances skip} {
  set out [open $file_name w]
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {$port in $skip} {
        continue
      }
      set direction [get_property $pin direction]
      set command [expr {$direction eq "output" ? "report_required" : "report_arrival"}]
      set entries [pin_times $command $pin]
      if {![llength $entries]} {
        puts $out [join [list $instance $port $direction none] "\t"]
      }
      foreach entry $entries {
        puts $out [join [concat [list $instance $port $direction] $entry] "\t"]
      }
    }
  }
  close $out
}

# Worst register-to-register path inside each group, setup and hold
proc write_inner_paths {file_name groups} {
  set clock_pins [all_registers -clock_pins]
  set data_pins  [all_registers -data_pins]
  set out [open $file_name w]
  foreach {group prefix} $groups {
    set from {}
    set to {}
    foreach pin $clock_pins {
      if {[string match $prefix [get_full_name $pin]]} {
        lappend from $pin
      }
    }
    foreach pin $data_pins {
      if {[string match $prefix [get_full_name $pin]]} {
        lappend to $pin
      }
    }
    foreach side {max min} {
      with_output_to_variable text [list report_checks -path_delay $side -from $from -to $to \
                                         -group_path_count 1 -format end -digits 3]
      set slack none
      foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> value]} {
          if {$slack eq "none" || $value < $slack} {
            set slack $value
          }
        }
      }
      puts $out [join [list $group $side $slack] "\t"]
    }
  }
  close $out
}

proc write_summary {file_name pairs} {
  set out [open $file_name w]
  foreach {key value} $pairs {
    puts $out "$key\t$value"
  }
  close $out
}
