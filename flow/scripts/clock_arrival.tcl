# Clock arrival at a pin, shared by the tree, ECO and threshold-voltage steps

# Arrival of the rising clock edge at a pin, in ps, at one corner: the mean of
# the early and late arrival, which cancels the derates set in the SDC, as the
# project's clock report does. Empty where no clock reaches the pin. Arrivals
# must be up to date: call update_arrivals after each change.
proc update_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

proc clock_arrival {pin corner} {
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
      if {![dict exists $found $side] || ($side eq "max" && $time > [dict get $found $side]) ||
          ($side eq "min" && $time < [dict get $found $side])} {
        dict set found $side $time
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}
