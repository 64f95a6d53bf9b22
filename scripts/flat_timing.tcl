#!/usr/bin/env tclsh
# Flat setup and hold of the top with every engine copy linked in

source [file join [file dirname [info script]] measure_common.tcl]

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
array set option [list \
  engine-netlist "" \
  top-netlist "" \
  engine-odb "" \
  top-odb "" \
  modes {func shift} \
  corners {slow fast} \
  copies 6 \
  setup-limit 0 \
  hold-limit 0 \
  engine-master corr_engine \
  top-design aldeburgh_corr \
  sdc-pattern constraints/aldeburgh_corr_MODE.sdc \
  out build/measure/flat \
  estimate placement \
  platform $flow_home/platforms/asap7 \
  rc flow/scripts/parasitics.tcl]
# The openroad and sta runs of this script get the arguments through the
# environment, because the tools pass none on to it.
set arguments [expr {[info exists ::env(MEASURE_ARGS)] ? $::env(MEASURE_ARGS) : $argv}]
parse_options flat $arguments {engine-spef top-spef}

set memory_cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256}
if {[info commands ::ord::get_db] ne ""} {
  export_level $memory_cells
}

# One mode at one corner, in OpenSTA
if {[info commands ::sta::find_timing_paths] ne ""} {
  set mode $::env(MEASURE_MODE)
  set corner $::env(MEASURE_CORNER)
  set copies [link_levels $corner $memory_cells]

  # Drivers without parasitics, apart from those with no load
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unannotated $name
    } elseif {[$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]] > 0} {
      lappend unannotated $name
    }
  }

  # Clocks are kept ideal while any register is still on the net of a clock
  # port or engine clock pin, because a clock without a tree has slews of
  # nanoseconds.
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set roots {}
  foreach port {core_clk lane0_rclk lane1_rclk lane2_rclk ring_clk} {
    lappend roots [[sta::top_instance] find_pin $port]
  }
  foreach copy $copies {
    lappend roots [get_pins [get_full_name $copy]/core_clk]
  }
  set on_roots {}
  foreach root $roots {
    set pins [$root connected_pin_iterator]
    while {[$pins has_next]} {
      set name [get_full_name [$pins next]]
      if {[dict exists $register_pins $name]} {
        dict set on_roots $name 1
      }
    }
    $pins finish
  }
  set direct [dict size $on_roots]
  set ::clock_tree_built [expr {$direct == 0}]
  read_sdc [string map [list MODE $mode] $option(sdc-pattern)]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  set result [dict create copies [llength $copies] direct $direct unannotated $unannotated]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no $check path found"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    dict set result $check [list [expr {[$worst slack] * 1e12}] $from $to]
    report_checks -path_delay $side -digits 1 -fields {slew cap fanout} > $::env(MEASURE_REPORT)_$check.txt
  }
  set channel [open $::env(MEASURE_OUT) w]
  puts $channel $result
  close $channel
  exit 0
}

# Run from tclsh, one sta session per mode and corner
if {[catch {
  set ::env(MEASURE_ARGS) $arguments
  set parasitics [gather_levels]
  foreach mode $option(modes) {
    set sdc [string map [list MODE $mode] $option(sdc-pattern)]
    if {![file isfile $sdc]} {
      error "$sdc does not exist"
    }
    foreach corner $option(corners) {
      set ::env(MEASURE_MODE) $mode
      set ::env(MEASURE_CORNER) $corner
      set ::env(MEASURE_ENGINE_SPEF) [dict get $parasitics engine $corner]
      set ::env(MEASURE_TOP_SPEF) [dict get $parasitics top $corner]
      set ::env(MEASURE_OUT) [file join $option(out) ${mode}_$corner.txt]
      set ::env(MEASURE_REPORT) [file join $option(out) ${mode}_$corner]
      file delete $::env(MEASURE_OUT)
      if {[catch {run_tool sta [file join $option(out) ${mode}_$corner.log]} message]} {
        item 0 "flat/$mode/$corner $message"
        continue
      }
      set channel [open $::env(MEASURE_OUT)]
      set result [read $channel]
      close $channel

      if {[dict get $result direct] > 0} {
        puts "$mode $corner: clocks ideal, [dict get $result direct] registers still on a clock root's net"
      }
      item [expr {[dict get $result copies] == $option(copies)}] \
        "flat/$mode/$corner/engines [dict get $result copies] copies linked, expected $option(copies)"
      set unannotated [dict get $result unannotated]
      item [expr {[llength $unannotated] == 0}] \
        [string trim "flat/$mode/$corner/parasitics [llength $unannotated] loaded drivers without parasitics\
 [lrange $unannotated 0 2]"]
      foreach check {setup hold} {
        lassign [dict get $result $check] slack from to
        item [expr {$slack >= $option($check-limit)}] \
          [format "flat/%s/%s/%s WNS %.1f ps limit %g ps (%s to %s)" $mode $corner $check $slack \
             $option($check-limit) $from $to]
      }
    }
  }
} message]} {
  item 0 "flat/run $message"
}

finish
