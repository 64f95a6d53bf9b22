#!/usr/bin/env tclsh
# Clock insertion delay and skew over both levels, timed flat

source [file join [file dirname [info script]] measure_common.tcl]

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
array set option [list \
  engine-netlist "" \
  top-netlist "" \
  engine-odb "" \
  top-odb "" \
  sdc constraints/aldeburgh_corr_func.sdc \
  corners {slow fast} \
  insertion-limit 350 \
  skew-limit 80 \
  engine-master corr_engine \
  top-design aldeburgh_corr \
  clocks {core_clk lane0_rclk lane1_rclk lane2_rclk ring_clk} \
  memories {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} \
  out build/measure/clock \
  estimate placement \
  platform $flow_home/platforms/asap7 \
  rc flow/scripts/parasitics.tcl]
# The openroad and sta runs of this script get the arguments through the
# environment, because the tools pass none on to it.
set arguments [expr {[info exists ::env(MEASURE_ARGS)] ? $::env(MEASURE_ARGS) : $argv}]
parse_options clock $arguments {engine-spef top-spef}

if {[info commands ::ord::get_db] ne ""} {
  export_level $option(memories)
}

# Both levels at one corner, in OpenSTA
if {[info commands ::sta::find_timing_paths] ne ""} {
  set copies [link_levels $::env(MEASURE_CORNER) $option(memories)]
  set ::clock_tree_built 1
  read_sdc $option(sdc)
  set_propagated_clock [all_clocks]

  # Register and SRAM clock pins, without clock gates
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_name [[$pin instance] liberty_cell]]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach memory $option(memories) {
    foreach inst [get_cells -quiet -filter "ref_name == $memory" *] {
      foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} {
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }
  }

  # Engine copy holding a sink, or top
  set engine_paths {}
  foreach copy $copies {
    lappend engine_paths [get_full_name $copy]
  }
  proc level_of {name} {
    foreach path $::engine_paths {
      if {[string first $path/ $name] == 0} {
        return $path
      }
    }
    return top
  }

  # Active clock edge of a sink
  proc active_edge {pin} {
    set active rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
    return $active
  }

  # Latency per clock as the mean of the early and late arrival. The mean
  # cancels the derates set in the SDC.
  proc latency {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
          continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [expr {([$path arrival] - $edge_time) * 1e12}]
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

  sta::worst_slack_cmd max
  set result [dict create copies [llength $copies] sinks {} pins {} direct {}]
  dict for {name pin} $sinks {
    dict for {clock time} [latency $pin [active_edge $pin]] {
      dict set result sinks $clock $name [list [level_of $name] $time]
    }
  }

  # Arrival at each engine is taken at its earliest leaf load, because the
  # engine clock pin is hierarchical in the linked netlist.
  foreach path $engine_paths {
    set pins [[sta::find_pin $path/core_clk] connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[string first $path/ [get_full_name $pin]] != 0 || ![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      dict for {clock time} [latency $pin rise] {
        if {![dict exists $result pins $clock $path] || $time < [dict get $result pins $clock $path]} {
          dict set result pins $clock $path $time
        }
      }
    }
    $pins finish
  }

  # Sinks still on the net of a clock port or engine clock pin, which means
  # there is no tree yet
  set roots {}
  foreach clock $option(clocks) {
    lappend roots $clock [[sta::top_instance] find_pin $clock]
  }
  foreach path $engine_paths {
    lappend roots core_clk [sta::find_pin $path/core_clk]
  }
  foreach {clock root} $roots {
    if {$root eq "NULL"} {
      error "no clock pin for $clock"
    }
    set pins [$root connected_pin_iterator]
    while {[$pins has_next]} {
      set name [get_full_name [$pins next]]
      if {[dict exists $sinks $name]} {
        set level [expr {[level_of $name] eq "top" ? $option(top-design) : $option(engine-master)}]
        dict set result direct $level $clock $name 1
      }
    }
    $pins finish
  }

  set channel [open $::env(MEASURE_OUT) w]
  puts $channel $result
  close $channel
  exit 0
}

# Earliest and latest of {name time ...}: {count early early_name late late_name}
proc spread {times} {
  set early ""
  set late ""
  dict for {name time} $times {
    if {$early eq "" || $time < [lindex $early 0]} {
      set early [list $time $name]
    }
    if {$late eq "" || $time > [lindex $late 0]} {
      set late [list $time $name]
    }
  }
  return [list [dict size $times] {*}$early {*}$late]
}

proc ps {value} {
  format %.1f $value
}

# Run from tclsh, one sta session per corner
if {[catch {
  set ::env(MEASURE_ARGS) $arguments
  set parasitics [gather_levels]
  if {![file isfile $option(sdc)]} {
    error "$option(sdc) does not exist"
  }

  foreach corner $option(corners) {
    set ::env(MEASURE_CORNER) $corner
    set ::env(MEASURE_ENGINE_SPEF) [dict get $parasitics engine $corner]
    set ::env(MEASURE_TOP_SPEF) [dict get $parasitics top $corner]
    set ::env(MEASURE_OUT) [file join $option(out) $corner.txt]
    file delete $::env(MEASURE_OUT)
    if {[catch {run_tool sta [file join $option(out) $corner.log]} message]} {
      item 0 "clock/$corner $message"
      continue
    }
    set channel [open $::env(MEASURE_OUT)]
    set result [read $channel]
    close $channel

    # Levels without a clock tree
    set untreed {}
    dict for {level clocks} [dict get $result direct] {
      dict for {clock names} $clocks {
        item 0 "clock/$clock/$corner/$level no clock tree: [dict size $names] sinks on the root's own net,\
 so insertion delay and skew are meaningless before CTS"
        dict set untreed $clock 1
      }
    }

    foreach clock $option(clocks) {
      if {![dict exists $result sinks $clock]} {
        item 0 "clock/$clock/$corner no sinks found"
        continue
      }
      set all {}
      set by_level {}
      dict for {name value} [dict get $result sinks $clock] {
        lassign $value level time
        dict set all $name $time
        dict set by_level $level $name $time
      }

      if {[dict exists $untreed $clock]} {
        continue
      }

      # Delay split between top and engines
      if {[dict exists $result pins $clock]} {
        lassign [spread [dict get $result pins $clock]] count pin_early - pin_late -
        set inside {}
        dict for {path time} [dict get $result pins $clock] {
          if {[dict exists $by_level $path]} {
            dict for {name sink} [dict get $by_level $path] {
              dict set inside $name [expr {$sink - $time}]
            }
          }
        }
        set top_sinks {}
        if {[dict exists $by_level top]} {
          set top_sinks [dict get $by_level top]
        }
        lassign [spread $top_sinks] top_count top_early - top_late -
        lassign [spread $inside] inside_count inside_early - inside_late -
        if {$top_count > 0 && $inside_count > 0} {
          puts "$clock $corner: top $top_count sinks [ps $top_early] to [ps $top_late] ps,\
 $count engine pins [ps $pin_early] to [ps $pin_late] ps,\
 engine trees [ps $inside_early] to [ps $inside_late] ps past their pin"
        }
      }

      lassign [spread $all] count early early_name late late_name
      item [expr {$late <= $option(insertion-limit)}] \
        "clock/$clock/$corner/insertion [ps $late] ps limit $option(insertion-limit) ps (at $late_name)"
      item [expr {$late - $early <= $option(skew-limit)}] \
        "clock/$clock/$corner/skew [ps [expr {$late - $early}]] ps limit $option(skew-limit) ps\
 ($count sinks, $early_name to $late_name)"
    }
  }
} message]} {
  item 0 "clock/run $message"
}

finish
