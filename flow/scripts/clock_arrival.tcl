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
