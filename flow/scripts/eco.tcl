# ECO on the routed top

# The routed database is repaired on its own extracted parasitics, at both
# corners, for what the flow's estimates left: slew over the limit and hold
# under the margin. Only new and resized cells move, and only the nets that
# they touch lose their wires. One session cannot hold both modes, so the
# functional pass writes 7_1_func, and the shift pass takes hold in scan
# shift from there, routes and writes the ECO variant's 6_1_fill.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set pass $::env(ECO_PASS)
set base [file join [file dirname $::env(RESULTS_DIR)] base]
if {$pass eq "func"} {
  read_db $base/6_final.odb
  read_sdc $base/6_final.sdc
} else {
  read_db $::env(RESULTS_DIR)/7_1_func.odb
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# One set of extraction rules serves both corners.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    utl::info FLW 970 [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
  report_check_types -max_slew -max_capacitance -violators
}

report_state "$pass before"

# Pin sets and locations of every signal net, to find what the edits touch
set block [ord::get_db_block]
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_shape $net]
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Repairs
remove_fillers
global_route -start_incremental

# Clock leaves
# A few register leaves come out of routing near the clock slew limit, and
# their buffer is already the largest, so each is split in two. The second
# buffer hangs on the same input net and takes the sinks on the far side of
# the median along the leaf's longer axis, so both halves keep their delay.
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set leaves {}
if {$pass eq "func"} {
  set leaves [get_nets clknet_leaf_*]
}
set index 0
foreach net $leaves {
  set sinks {}
  set driver NULL
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [[sta::sta_to_db_pin $pin] getInst]
      continue
    }
    lappend sinks [sta::sta_to_db_pin $pin]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $::env(ECO_CLOCK_SLEW) || $driver eq "NULL" || [llength $sinks] < 4} {
    continue
  }

  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set half [expr {[llength $ordered] / 2}]
  set low [lrange $ordered 0 [expr {$half - 1}]]
  set high [lrange $ordered $half end]
  set driver_position [lindex [$driver getLocation] $axis]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap entry $low { lindex $entry 1 }]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap entry $high { lindex $entry 1 }]] / double([llength $high])}]
  set far [expr {abs($high_mean - $driver_position) >= abs($low_mean - $driver_position) ? $high : $low}]

  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign [[[lindex $entry 0] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master eco_clock_$index]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block eco_clock_net_$index]
  $branch setSigType CLOCK
  set input [[$driver findITerm A] getNet]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $branch
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $branch
  }
  utl::info FLW 973 [format "%s split at %.1f ps: %d sinks onto %s" [get_full_name $net] $worst [llength $far] \
    [$buffer getName]]
  incr index
}
if {$pass eq "func"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# repair_timing can leave a few endpoints in every round, so each one still
# under 0 ps gets one delay cell of its own.
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
  set pin [get_property $path endpoint]
  set net [get_nets -of_objects $pin]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell $::env(HOLD_BUF_CELL) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_${pass}_hold_$index -net_name eco_${pass}_hold_$index
  utl::info FLW 971 "delay cell before [get_full_name $pin] ([format %.1f [get_property $path slack]] ps)"
  incr index
}

# Only new and resized cells are legalized.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM COVER}} {
    $inst setPlacementStatus PLACED
  }
}
set padding [env_var_or_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]
if {$padding ne ""} {
  set_placement_padding -global -left $padding -right $padding
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# The nets whose pins changed or moved lose their wires and are routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 972 "$touched nets routed again"

# The router can find no access point on a pin beside a new or moved cell
# (DRT-1231), even on a net that the edits left alone. The nets of every
# cell within 2 um of a changed one are routed again as well.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] $inst
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" ||
      ([dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName])} {
    continue
  }
  lassign [$inst getLocation] x y
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$x / $reach + $i}] [expr {$y / $reach + $j}]]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach near [dict get $buckets $key] {
        foreach iterm [$near getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr neighbours
          }
        }
      }
    }
  }
}
utl::info FLW 974 "$neighbours nets beside changed cells routed again"

global_route -end_incremental
report_state "$pass after"
if {$pass eq "func"} {
  write_db $::env(RESULTS_DIR)/7_1_func.odb
  exit
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
