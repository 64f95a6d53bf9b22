# Procs shared by the measurement scripts

set passed 0
set failed 0

proc item {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Parasitics come as --LEVEL-spef CORNER=FILE, or as --spef CORNER=FILE in a
# script with one level, and are kept by level and corner in spef.
proc parse_options {name arguments spef_keys} {
  global option spef
  set spef {}
  foreach {key value} $arguments {
    set key [string trimleft $key -]
    if {$key in $spef_keys} {
      lassign [split $value =] corner file
      dict set spef {*}[lrange [split $key -] 0 end-1] $corner $file
    } elseif {[info exists option($key)]} {
      set option($key) $value
    } else {
      item 0 "$name/arguments unknown option --$key"
      finish
    }
  }
}

proc read_libraries {corner memories args} {
  global option
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $option(platform)/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach memory $memories {
    read_liberty {*}$args $lib_dir/$memory.lib
  }
}

# Netlist and estimated parasitics of one level, run in OpenROAD
# The estimate stands in for the sign-off extraction until that exists.
proc export_level {memories} {
  global option
  read_libraries slow $memories
  read_db $::env(MEASURE_ODB)
  set ::env(PLATFORM_DIR) $option(platform)
  uplevel #0 [list source $option(rc)]

  # Taps, fill and decaps have no Liberty view and no signal pins
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(MEASURE_NETLIST)

  # Global routing as set up in the flow, for a clock tree checked before
  # detailed routing
  if {$option(estimate) eq "global_route"} {
    lassign [split $::env(MEASURE_LAYERS) -] low high
    set_global_routing_layer_adjustment $low-$high 0.25
    set_routing_layers -signal $low-$high -clock M4-$high
    global_route -allow_congestion
    estimate_parasitics -global_routing -spef_file $::env(MEASURE_SPEF)
  } else {
    estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
  }
  exit 0
}

# Link both levels in OpenSTA, one SPEF per engine copy
proc link_levels {corner memories} {
  global option
  read_libraries $corner $memories
  read_verilog $::env(MEASURE_ENGINE_NETLIST)
  read_verilog $::env(MEASURE_TOP_NETLIST)
  link_design $option(top-design)

  set copies [get_cells -quiet -filter "ref_name == $option(engine-master)" *]
  read_spef $::env(MEASURE_TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(MEASURE_ENGINE_SPEF)
  }
  return $copies
}

proc run_tool {tool log} {
  if {[catch {exec $tool -no_init -no_splash -threads 1 -exit [info script] >& $log}]} {
    error "$tool stopped, see $log"
  }
}

# Netlist and parasitics of each level, exported from the database if one is
# given
proc gather_levels {} {
  global option spef
  file mkdir $option(out)
  set netlists {}
  set parasitics {}
  foreach level {engine top} {
    if {$option($level-odb) ne ""} {
      if {![file isfile $option($level-odb)]} {
        error "$option($level-odb) does not exist"
      }
      set ::env(MEASURE_ODB) $option($level-odb)
      set ::env(MEASURE_NETLIST) [file join $option(out) $level.v]
      set ::env(MEASURE_SPEF) [file join $option(out) ${level}_estimated.spef]
      set ::env(MEASURE_LAYERS) [dict get {engine M2-M5 top M2-M7} $level]
      file delete $::env(MEASURE_NETLIST) $::env(MEASURE_SPEF)
      run_tool openroad [file join $option(out) ${level}_export.log]
      dict set netlists $level $::env(MEASURE_NETLIST)
      foreach corner $option(corners) {
        dict set parasitics $level $corner $::env(MEASURE_SPEF)
      }
      puts "$level: netlist and $option(estimate) estimate from $option($level-odb)"
    } else {
      dict set netlists $level $option($level-netlist)
      foreach corner $option(corners) {
        if {![dict exists $spef $level $corner]} {
          error "no $level parasitics for corner $corner"
        }
        dict set parasitics $level $corner [dict get $spef $level $corner]
      }
    }
  }
  foreach file [concat [dict values $netlists] [dict values [dict get $parasitics engine]] \
                       [dict values [dict get $parasitics top]]] {
    if {![file isfile $file]} {
      error "$file does not exist"
    }
  }

  set ::env(MEASURE_ENGINE_NETLIST) [dict get $netlists engine]
  set ::env(MEASURE_TOP_NETLIST) [dict get $netlists top]
  return $parasitics
}
