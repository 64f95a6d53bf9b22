# Slack queries of the threshold-voltage steps

proc worst_slack {type} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [sta::worst_slack $type -scene $corner]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc endpoint_slack {name {delay max}} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set slack ""
  foreach path [find_timing_paths -to $pin -path_delay $delay] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
