# Clock arrival at a pin, shared by the tree, ECO and threshold-voltage steps

# Arrival of the rising clock edge at a pin, in ps, at one corner, for each
# clock that reaches it: the mean of the early and late arrival, which cancels
# the derates set in the SDC, as the project's clock report does. Arrivals
# must be up to date: call update_arrivals after each change.
proc update_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

proc clock_arrivals {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock] || $scene ne $corner} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $found $clock $side] || ($side eq "max" && $time > [dict get $found $clock $side]) ||
          ($side eq "min" && $time < [dict get $found $clock $side])} {
        dict set found $clock $side $time
      }
    }
    $paths finish
  }
  set means {}
  dict for {clock sides} $found {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      dict set means $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
    }
  }
  return $means
}

# The same for one clock, empty where that clock does not reach the pin
proc clock_arrival {pin corner clock} {
  set means [clock_arrivals $pin $corner]
  return [expr {[dict exists $means $clock] ? [dict get $means $clock] : ""}]
}

# Clock pins of the registers on a clock's port paths: the endpoints of the
# paths from the inputs and the startpoints of the paths to the outputs that
# the clock times, in the session's mode, macros aside. Sign-off holds these
# registers within its port window of the clock's mean arrival at its
# registers.
proc port_registers {clock} {
  set found [dict create]
  # Each search's path ends last only until the next search.
  foreach side {inputs outputs} {
    if {$side eq "inputs"} {
      set paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 100000 -unique_paths_to_endpoint]
    }
    foreach path $paths {
      foreach {point point_clock} [list [get_property $path startpoint] [get_property $path startpoint_clock] \
                                        [get_property $path endpoint] [get_property $path endpoint_clock]] {
        if {$point_clock in {"" NULL} || [get_full_name $point_clock] ne $clock || [catch {get_cells -of_objects $point} cell] ||
            $cell eq "" || [[sta::sta_to_db_inst $cell] isBlock]} {
          continue
        }
        foreach pin [get_pins -of_objects $cell] {
          if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
            dict set found [get_full_name $pin] $pin
          }
        }
      }
    }
  }
  return [dict values $found]
}
