# Clock window by leaf flavour on the routed top
#
# The ECO's clock pass corrects the latest core_clk sinks by new buffers, and
# the later steps swap flavours. On the final extraction the spread of
# core_clk arrivals over both levels can still end a few ps over its limit
# (run top-20: 85.9 ps at SS against 80 ps, with the latest sinks on SLVT
# buffers already). This step swaps leaf buffers between flavours, which share
# one layout, so the routing stays as it is:
# - a leaf of a sink later than ECO_LATE_CLOCK at the slow corner, or of a
#   port register later than core_clk's mean arrival plus ECO_PORT_WINDOW at
#   either corner, to SLVT;
# - a leaf of a sink earlier than the latest sink less CLOCK_WINDOW, at
#   either corner, one flavour slower (SLVT to LVT, then LVT to RVT), which
#   clocks its registers a few ps later.
# An engine's clock pin counts with its own tree past the pin
# (ECO_ENGINE_TREE). A swap is kept only if the worst setup slack stays at
# VT_SETUP_MARGIN or where it was, the worst hold slack stays at
# HOLD_SWAP_MARGIN or where it was, and the latest arrival at each corner
# does not rise. The shift mode's hold swaps come after this step.

source [file join [file dirname [info script]] swap_common.tcl]
open_final 6_1_fill.odb $::env(RESULTS_DIR)/6_final.sdc

# core_clk sinks of the top: register and macro clock pins, engines included
proc window_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach inst [concat [get_cells -quiet -filter "ref_name =~ fake*" *] [get_cells -quiet -filter "ref_name == corr_engine" *]] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Earliest and latest arrival at each corner, and the sinks' times
proc window {sinks} {
  update_arrivals
  set result [dict create]
  foreach corner [dict keys $::env(ECO_ENGINE_TREE)] {
    set early ""
    set late ""
    foreach pin $sinks {
      set first [sink_arrival $pin $corner early]
      set last [sink_arrival $pin $corner late]
      if {$first eq ""} {
        continue
      }
      dict set result times $corner [get_full_name $pin] $first
      set early [expr {$early eq "" ? $first : min($early, $first)}]
      set late [expr {$late eq "" ? $last : max($late, $last)}]
    }
    dict set result $corner [list $early $late]
  }
  return $result
}

proc report_window {label state} {
  set parts {}
  foreach corner [dict keys $::env(ECO_ENGINE_TREE)] {
    lassign [dict get $state $corner] early late
    lappend parts [format "%s %.1f to %.1f ps (spread %.1f)" $corner $early $late [expr {$late - $early}]]
  }
  utl::info FLW 935 "$label: [join $parts {, }], setup [format %.1f [worst_slack -max]] ps,\
 hold [format %.1f [worst_slack -min]] ps"
}

# Port registers about core_clk's mean arrival at its registers, at each
# corner (sign-off's port window is 5% of the period)
set ports {}
if {[env_var_exists_and_non_empty ECO_PORT_WINDOW]} {
  source /opt/signoff/sdc.tcl
  set ports [port_registers core_clk]
}
proc port_offsets {ports corner} {
  set mean [mean_clock_arrival core_clk $corner]
  return [lmap pin $ports {
    set time [clock_arrival $pin $corner core_clk]
    expr {$time eq "" ? [continue] : $time - $mean}
  }]
}
proc report_ports {label ports} {
  if {[llength $ports] == 0} {
    return
  }
  update_arrivals
  set parts {}
  foreach corner [dict keys $::env(ECO_ENGINE_TREE)] {
    set offsets [port_offsets $ports $corner]
    lappend parts [format "%s mean %.1f ps, %+.1f to %+.1f ps" $corner [mean_clock_arrival core_clk $corner] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  utl::info FLW 957 "$label: [llength $ports] port registers about core_clk's mean arrival: [join $parts {, }]"
}

proc leaf_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      set cell [get_cells -of_objects $other]
      if {[string match BUF* [get_property $cell ref_name]]} {
        return [get_full_name $cell]
      }
    }
  }
  return ""
}

# The latest arrival can rise only at the swapped leaf's own sinks, so those
# are checked against it at each corner.
proc try_swap {name twin latest reason} {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set before [dict create]
  foreach corner [dict keys $latest] {
    dict set before $corner [latest_driven $cell $corner]
  }
  replace_cell $cell $twin
  set kept [expr {[worst_slack -max] >= min($setup, $::env(VT_SETUP_MARGIN)) &&
                  [worst_slack -min] >= min($hold, $::env(HOLD_SWAP_MARGIN))}]
  dict for {corner time} $latest {
    set after [latest_driven $cell $corner]
    if {$after > max($time, [dict get $before $corner]) + 0.05} {
      set kept 0
    }
  }
  if {$kept} {
    utl::info FLW 936 [format "%s to %s (%s): setup %.1f ps, hold %.1f ps" $name $twin $reason \
      [worst_slack -max] [worst_slack -min]]
    return 1
  }
  replace_cell $cell $master
  return 0
}

proc latest_of {state} {
  set latest [dict create]
  foreach corner [dict keys $::env(ECO_ENGINE_TREE)] {
    dict set latest $corner [lindex [dict get $state $corner] 1]
  }
  return $latest
}

set sinks [window_sinks]
set state [window $sinks]
report_window before $state
report_ports before $ports
set swapped 0

# Late sinks: their leaves to SLVT
set late_leaves {}
foreach pin $sinks {
  set time [sink_arrival $pin slow late]
  if {$time ne "" && $time > $::env(ECO_LATE_CLOCK)} {
    set leaf [leaf_driver $pin]
    if {$leaf ne ""} {
      dict set late_leaves $leaf 1
    }
  }
}
foreach corner [dict keys $::env(ECO_ENGINE_TREE)] {
  if {[llength $ports] == 0} {
    break
  }
  set mean [mean_clock_arrival core_clk $corner]
  foreach pin $ports {
    set time [clock_arrival $pin $corner core_clk]
    if {$time ne "" && $time > $mean + $::env(ECO_PORT_WINDOW)} {
      set leaf [leaf_driver $pin]
      if {$leaf ne ""} {
        dict set late_leaves $leaf 1
      }
    }
  }
}
foreach leaf [dict keys $late_leaves] {
  set master [get_property [get_cells $leaf] ref_name]
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    incr swapped [try_swap $leaf ${base}_ASAP7_75t_SL [latest_of $state] "late sinks"]
  }
}

# Early sinks: their leaves one flavour slower, SLVT to LVT in the first
# round and LVT to RVT in the second
foreach {from to} {SL L L R} {
  set state [window $sinks]
  set early_leaves {}
  foreach corner [dict keys $::env(ECO_ENGINE_TREE)] {
    set bound [expr {[lindex [dict get $state $corner] 1] - $::env(CLOCK_WINDOW)}]
    dict for {name time} [dict get $state times $corner] {
      if {$time < $bound} {
        set leaf [leaf_driver [get_pins $name]]
        if {$leaf ne ""} {
          dict incr early_leaves $leaf
        }
      }
    }
  }
  dict for {leaf count} $early_leaves {
    set master [get_property [get_cells $leaf] ref_name]
    if {[regexp "^(.*)_ASAP7_75t_$from\$" $master -> base]} {
      incr swapped [try_swap $leaf ${base}_ASAP7_75t_$to [latest_of $state] "$count early sinks"]
    }
  }
}

report_window "after $swapped swaps" [window $sinks]
report_ports "after $swapped swaps" $ports
write_db $::env(RESULTS_DIR)/6_1_fill.odb
