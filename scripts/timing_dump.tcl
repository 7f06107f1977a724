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

# -----------------------------------------------------------------------------
# Port budget reference
# -----------------------------------------------------------------------------

# The port budgets count from the register that the sign-off command's SDC
# procedure finds nearest the mean clock arrival. The tile's sign-off times
# the lanes as macros, so its mean is over the top's own registers. Each time
# the constraints source the procedures, their sink list is cut back to those
# registers here, and the register taken is kept for the summary. The
# command's file itself is left as it is.
#
# A session that is held against sign-off's own timing can name, for each
# clock, the register that sign-off took. Registers within a few fs of the
# mean are ranked apart by the last digits of each timer's arrivals, and
# their early arrivals, which the hold budgets count from, lie up to 0.5 ps
# apart.
namespace eval budget_reference {
  variable instances {}
  variable followed {}
  variable found {}
}

proc budget_reference::install {lane_instances {registers {}}} {
  variable instances $lane_instances
  variable followed $registers
  trace add execution source leave ::budget_reference::after_source
}

# An alias is no proc, so procedures that are sourced again are wrapped again.
proc budget_reference::after_source {command code result operation} {
  foreach {name wrapper} {::clock_arrival::sinks ::budget_reference::sinks
                          ::at_mean_arrival     ::budget_reference::pick} {
    if {[info procs $name] eq ""} {
      continue
    }
    set original ::budget_reference::original_[namespace tail $name]
    catch {rename $original {}}
    rename $name $original
    interp alias {} $name {} $wrapper
  }
}

proc budget_reference::lane_pin {pin} {
  variable instances
  expr {[lindex [split [get_full_name $pin] /] 0] in $instances}
}

proc budget_reference::sinks {clock} {
  variable found
  set all  [original_sinks $clock]
  set kept {}
  dict for {corner pins} $all {
    set top_times {}
    set all_times {}
    dict for {pin time} $pins {
      lappend all_times $time
      if {![lane_pin $pin]} {
        dict set kept $corner $pin $time
        lappend top_times $time
      }
    }
    if {[llength $top_times]} {
      dict set found [get_name [get_clocks $clock]] [dict create corner $corner times [dict get $kept $corner] \
        top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}] top_count [llength $top_times] \
        all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}] all_count [llength $all_times]]
    }
  }
  return $kept
}

proc budget_reference::pick {clock} {
  variable found
  variable followed
  set words [original_at_mean_arrival $clock]
  set name  [get_name [get_clocks $clock]]
  set at    [lsearch -exact $words -reference_pin]
  if {$at < 0 || ![dict exists $found $name]} {
    return $words
  }
  set pin [lindex $words $at+1]
  dict set found $name own_reference [get_full_name $pin]
  dict set found $name own_arrival [dict get $found $name times $pin]
  if {[dict exists $followed $name]} {
    set pin [lindex [get_pins -quiet [dict get $followed $name]] 0]
    if {$pin eq "" || ![dict exists $found $name times $pin]} {
      error "port budget register [dict get $followed $name] of $name is no register of that clock here"
    }
    lset words $at+1 $pin
  }
  dict set found $name reference [get_full_name $pin]
  dict set found $name arrival [dict get $found $name times $pin]
  return $words
}

# Summary pairs for each clock, and a line each in the log
proc budget_reference::summary {} {
  variable found
  variable followed
  set pairs {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $found $name reference]} {
      puts "Port budget reference of $name: none"
      lappend pairs reference_$name none
      continue
    }
    set entry   [dict get $found $name]
    set arrival [dict get $entry arrival]
    puts [format "Port budget reference of %s: %s at %.2f ps, mean of %d top registers %.2f ps (%+.2f),\
                  mean of all %d registers %.2f ps" $name [dict get $entry reference] $arrival \
            [dict get $entry top_count] [dict get $entry top_mean] [expr {$arrival - [dict get $entry top_mean]}] \
            [dict get $entry all_count] [dict get $entry all_mean]]
    lappend pairs reference_$name [dict get $entry reference] \
      reference_arrival_$name [format %.3f $arrival] \
      top_mean_$name [format %.3f [dict get $entry top_mean]] top_registers_$name [dict get $entry top_count] \
      all_mean_$name [format %.3f [dict get $entry all_mean]] all_registers_$name [dict get $entry all_count]
    if {[dict exists $followed $name]} {
      set own [dict get $entry own_reference]
      puts [format "Port budget register of %s named by sign-off; the timer's own pick %s at %.2f ps" \
              $name $own [dict get $entry own_arrival]]
      lappend pairs own_reference_$name $own own_reference_arrival_$name [format %.3f [dict get $entry own_arrival]]
    }
  }
  return $pairs
}
