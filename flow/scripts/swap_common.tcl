# Session start and slack queries of the steps that swap flavours on the
# routed top

# The database and SDC given, the final extraction at each corner, and
# propagated clocks. Flavour swaps keep the layout, so the extraction stays
# valid through them.
proc open_final {odb sdc} {
  uplevel #0 [list set ::final_sdc $sdc]
  uplevel #0 {
    source $::env(SCRIPTS_DIR)/util.tcl
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  uplevel #0 [list read_db $::env(RESULTS_DIR)/$odb]
  uplevel #0 {
    read_sdc $::final_sdc
    source $::env(LAYER_PARASITICS_FILE)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    set_propagated_clock [all_clocks]
  }
}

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

source [file join [file dirname [info script]] clock_arrival.tcl]

# A core_clk sink's arrival at one corner, in ps, with an engine's own tree
# past its pin (ECO_ENGINE_TREE, early or late); empty for another clock
proc sink_arrival {pin corner side} {
  set time [clock_arrival $pin $corner core_clk]
  if {$time eq "" || [get_property [get_cells -of_objects $pin] ref_name] ne "corr_engine"} {
    return $time
  }
  return [expr {$time + [lindex [dict get $::env(ECO_ENGINE_TREE) $corner] [expr {$side eq "late" ? 1 : 0}]]}]
}

# core_clk clock pins that a cell drives
proc driven_sinks {cell} {
  set sinks {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $load direction] eq "input" && [sta::is_clock $load]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Latest arrival at those sinks at one corner, or 0 for a cell that drives
# none
proc latest_driven {cell {corner slow}} {
  update_arrivals
  set latest 0.0
  foreach pin [driven_sinks $cell] {
    set time [sink_arrival $pin $corner late]
    if {$time ne ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

# A swap may take a cell's sinks later only while they stay within the ECO's
# trigger for late sinks (ECO_LATE_CLOCK).
proc late_ok {cell before} {
  set after [latest_driven $cell]
  return [expr {$after <= $before || $after <= $::env(ECO_LATE_CLOCK)}]
}
