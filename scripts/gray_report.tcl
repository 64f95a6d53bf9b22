#!/usr/bin/env tclsh
# Gray pointer crossings of the elastic buffers

source [file join [file dirname [info script]] measure_common.tcl]

# From the shell the script runs itself again inside OpenROAD, with the
# arguments passed through the environment, because openroad takes none.
if {[info commands ::ord::get_db] eq ""} {
  set ::env(MEASURE_ARGS) $argv
  if {[catch {exec openroad -no_init -no_splash -threads 2 -exit [info script] >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      exit [lindex $code 2]
    }
    puts "FAIL gray/run openroad did not start: $message"
    puts "0 passed, 1 failed"
    exit 1
  }
  exit 0
}

# Late arrival in seconds of the rising clock at a register clock pin, at one
# corner. The paths are read one by one, because the arrival property of the
# pin mixes corners.
proc clock_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> name] && $name eq $corner} {
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
  }
  $paths finish
  return $latest
}

# Arguments
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
array set option [list \
  odb "" \
  sdc constraints/aldeburgh_corr_func.sdc \
  corners {slow fast} \
  skew-limit 200 \
  delay-limit 700 \
  lanes 3 \
  bits 5 \
  platform $flow_home/platforms/asap7 \
  rc flow/scripts/parasitics.tcl]
parse_options gray $::env(MEASURE_ARGS) spef

if {[catch {
  foreach file [concat [list $option(odb) $option(sdc) $option(rc)] [dict values $spef]] {
    if {![file isfile $file]} {
      error "$file does not exist"
    }
  }

  # Libraries, one set per corner
  define_corners {*}$option(corners)
  foreach corner $option(corners) {
    read_libraries $corner {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} -corner $corner
  }

  read_db $option(odb)
  set block [ord::get_db_block]

  # Clocks are kept ideal while any register is still on the net of a clock
  # port, because a propagated clock without a tree has slews of nanoseconds.
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set tree_built 1
  foreach port {core_clk lane0_rclk lane1_rclk lane2_rclk} {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
      error "no net $port in $option(odb)"
    }
    foreach term [$net getITerms] {
      set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {$pin ne "" && [dict exists $register_pins [get_full_name $pin]]} {
        set tree_built 0
        break
      }
    }
  }
  set ::env(PLATFORM_DIR) $option(platform)
  set ::clock_tree_built $tree_built
  read_sdc $option(sdc)
  source $option(rc)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "clocks propagated through the tree"
  } else {
    puts "clocks ideal: no clock tree in this database"
  }

  if {[dict size $spef]} {
    foreach corner $option(corners) {
      if {![dict exists $spef $corner]} {
        error "no parasitics for corner $corner"
      }
      read_spef -corner $corner [dict get $spef $corner]
    }
    puts "parasitics from [join [dict values $spef] {, }]"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }

  # Pointer flops and first synchronizer stages, by their flat names
  set sources {}
  set stages {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_lane_rx_(\d+))\.u_(write|read)_pointer\.gray\\?\[(\d+)\\?\]} $name -> lane number side bit]} {
      dict set sources lane$number $side $bit $name
    } elseif {[regexp {^(u_lane_rx_(\d+))\.g_(write|read)_sync\\?\[(\d+)\\?\]\.u_sync\.stage1} $name -> lane number side bit]} {
      dict set stages lane$number $side $bit $name
    }
  }
  item [expr {[dict size $sources] == $option(lanes)}] \
    "gray/lanes [dict size $sources] lanes with pointers, expected $option(lanes)"

  # Delay of each bit and skew of each bus
  # The delay runs from the pointer flop clock pin to the synchronizer D pin
  # and leaves out the launch clock latency. The skew is taken over the
  # arrivals at D, which include it.
  foreach corner $option(corners) {
    foreach lane [lsort [dict keys $sources]] {
      foreach side {write read} {
        set bus gray/$lane/$side/$corner
        if {![dict exists $sources $lane $side] || ![dict exists $stages $lane $side]} {
          item 0 "$bus pointer or synchronizer not found"
          continue
        }
        set bits [lsort -integer [dict keys [dict get $sources $lane $side]]]
        set synchronized [lsort -integer [dict keys [dict get $stages $lane $side]]]
        if {[llength $bits] != $option(bits) || $bits ne $synchronized} {
          item 0 "$bus bits {$bits} in the pointer, {$synchronized} in the synchronizer, expected $option(bits)"
          continue
        }
        set arrivals {}
        foreach bit $bits {
          set clock_pin [get_pins "[dict get $sources $lane $side $bit]/CLK"]
          set data_pin [get_pins "[dict get $stages $lane $side $bit]/D"]
          set latest ""
          foreach to {-rise_to -fall_to} {
            foreach end [find_timing_paths -from $clock_pin $to $data_pin -path_delay max -corner $corner] {
              set arrival [[$end path] arrival]
              if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
              }
            }
          }
          set launch 0.0
          if {$tree_built} {
            set launch [clock_arrival $clock_pin $corner]
          }
          if {$latest eq "" || $launch eq ""} {
            item 0 "$bus/bit$bit no timed path from the pointer flop to the synchronizer"
            continue
          }
          set delay [expr {($latest - $launch) * 1e12}]
          dict set arrivals $bit [expr {$latest * 1e12}]
          item [expr {$delay <= $option(delay-limit)}] \
            [format "%s/bit%d delay %.1f ps limit %g ps" $bus $bit $delay $option(delay-limit)]
        }
        if {[dict size $arrivals] != [llength $bits]} {
          item 0 "$bus skew not measured, bits without a path"
          continue
        }
        set times [lsort -real [dict values $arrivals]]
        set skew [expr {[lindex $times end] - [lindex $times 0]}]
        item [expr {$skew <= $option(skew-limit)}] \
          [format "%s skew %.1f ps limit %g ps (arrivals %.1f to %.1f ps)" $bus $skew $option(skew-limit) \
             [lindex $times 0] [lindex $times end]]
      }
    }
  }
} message]} {
  item 0 "gray/run $message"
}

finish
