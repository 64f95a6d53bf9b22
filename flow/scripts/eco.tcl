# ECO on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One session cannot hold both modes. The clock pass corrects the latest
# and earliest clock sinks and writes 7_0_clock, the functional pass repairs
# from there and writes 7_1_func, and the shift pass repairs hold in scan
# shift from there, routes and writes 6_1_fill of the ECO variant. The clock
# pass has a session of its own because its estimates would leave the
# functional repairs in a mixed parasitics state (EST-0104).
set pass $::env(ECO_PASS)
set base [file join [file dirname $::env(RESULTS_DIR)] base]
if {$pass eq "clock"} {
  read_db $base/6_final.odb
  read_sdc $base/6_final.sdc
} elseif {$pass eq "func"} {
  read_db $::env(RESULTS_DIR)/7_0_clock.odb
  read_sdc $base/6_final.sdc
} else {
  read_db $::env(RESULTS_DIR)/7_1_func.odb
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# One set of extraction rules serves both corners. The functional and shift
# passes read the extraction of the clock pass's route.
set spef [expr {$pass eq "clock" ? "$base/6_final.spef" : "$::env(RESULTS_DIR)/7_0_clock.spef"}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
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

if {$pass eq "clock"} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  remove_fillers
  global_route -start_incremental
  source [file join [file dirname [info script]] eco_clock.tcl]
  if {[env_var_exists_and_non_empty SUPPLY_FEED_REACH]} {
    source [file join [file dirname [info script]] supply_feeds.tcl]
    move_to_feeds [lmap inst [clock_buffers] { expr {[dict exists $masters [$inst getName]] ? [continue] : $inst} }]
  }

  # Only the new buffers are legalized, a site clear on either side.
  set unchanged {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend changed [$inst getName]
    }
  }
  if {[llength $changed] > 0} {
    set_placement_padding -instances [get_cells $changed] -left 1 -right 1
  }
  detailed_placement
  if {[env_var_exists_and_non_empty SUPPLY_FEED_REACH]} {
    settle_clock_buffers $masters
  }
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # The new clock nets are routed and extracted here, so that the functional
  # pass repairs hold on the clock arrivals that the final route will give.
  # On top-16 a functional pass that saw the new clock nets without wires
  # left 23 hold misses down to -16.2 ps after the final route. Every signal
  # net is routed again from its global route, as in the shift pass.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_clock_route_drc.rpt -verbose 1
  write_db $::env(RESULTS_DIR)/7_0_clock.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_0_clock.spef
  exit
}

# Nets and masters before the edits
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
# A few register leaves come out of routing near the clock slew limit with
# the largest buffer already in place, so each is split in two. The second
# buffer hangs on the same input net and takes the sinks beyond the median
# along the longer axis of the leaf, which keeps the delay of both halves.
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

# repair_timing can leave a few hold endpoints under 0 ps. Each of them gets
# a delay cell in front of it.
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

# Only new and resized cells are legalized. Cells that were LOCKED, FIRM or
# COVER before the edits, the floorplan's taps and endcaps among them, keep
# that status. Run top-18 set the taps to PLACED here, and the legalization
# moved them, so that sign-off found 211 cells on three n-wells without a tap.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM COVER LOCKED}} {
    $inst setPlacementStatus PLACED
  }
}
# New and resized cells keep one site clear on either side, so that none
# abuts a routed cell.
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend changed [$inst getName]
  }
}
if {[llength $changed] > 0} {
  set_placement_padding -instances [get_cells $changed] -left 1 -right 1
}
detailed_placement
# New clock buffers off one-side-fed row ends (supply_feeds.tcl)
if {[env_var_exists_and_non_empty SUPPLY_FEED_REACH]} {
  source [file join [file dirname [info script]] supply_feeds.tcl]
  settle_clock_buffers $masters
}
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires. The shift pass, which
# routes, strips all signal nets and routes the whole block from its global
# route, because an incremental detailed route can stop with DRT-1231 (a pin
# without an access point) on pins the edits did not touch, even with all
# nets within 2 um ripped up.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {$pass eq "shift" || ![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 972 "$touched nets routed again"

# The trunk is given a spacing-only rule in case its database carries the
# double-width one, whose wide wires leave non-rectangular M5 shapes at vias.
if {$pass eq "shift"} {
  create_ndr -name clock_trunk_spaced -spacing {M2:M7 *2}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      assign_ndr -ndr clock_trunk_spaced -net [$net getName]
      utl::info FLW 975 "[$net getName] at plain width"
    }
  }
}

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
