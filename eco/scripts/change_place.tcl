# Functional change: legalization and hold of the new cells

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One session holds one mode. The functional pass legalizes the new cells
# and repairs hold into them, and the shift pass repairs hold on the new scan
# links, puts the fill back and writes the database for the route.
set pass $::env(CHANGE_PASS)
source $::env(RESULTS_DIR)/8_1_netlist.tcl
if {$pass eq "func"} {
  read_db $::env(RESULTS_DIR)/8_1_netlist.odb
  read_sdc $::env(CHANGE_SDC)
} else {
  read_db $::env(RESULTS_DIR)/8_2_func.odb
  set ::clock_tree_built 1
  read_sdc $::env(CHANGE_SHIFT_SDC)
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new_cells [dict create]
foreach name $change_added {
  dict set new_cells $name 1
}
if {$pass eq "shift"} {
  source $::env(RESULTS_DIR)/8_2_func.buffers
  foreach name $change_buffers {
    dict set new_cells $name 1
  }
} else {
  set change_buffers {}
}

# Only the new cells move, a site clear on either side, so that none abuts a
# routed cell.
proc legalize {} {
  global block new_cells
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
      lappend moving [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Pins whose timing the change can break
# The flop inputs that a new cell drives, and the scan inputs of the new
# flops.
proc change_endpoints {} {
  global block new_cells
  set pins [dict create]
  foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set pins "$name/SI" 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set pin [[$load getMTerm] getName]
        if {$pin in {D SI} && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          dict set pins "[[$load getInst] getName]/$pin" 1
        }
      }
    }
  }
  return [lmap name [dict keys $pins] {sta::find_pin $name}]
}

proc report_change {label} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    utl::info FLW 980 [format "%s %s: block setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
  set worst_setup 1e9
  set worst_hold 1e9
  foreach pin [change_endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "INF" && $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$hold ne "INF" && $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  utl::info FLW 981 [format "%s: new flops' inputs, setup %.1f ps, hold %.1f ps" $label $worst_setup $worst_hold]
  foreach pin [change_endpoints] {
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < 0} {
      report_checks -to $pin -path_delay max -fields {slew cap fanout} -digits 1
    }
  }
}

if {$pass eq "func"} {
  legalize
}
estimate_parasitics -placement
report_change "$pass before"

# Hold repair
# A delay buffer goes in front of each pin under the margin, up to eight in
# a row, judged on placement estimates.
set index [llength $change_buffers]
set inserted 0
foreach pin [change_endpoints] {
  for {set round 0} {$round < 8} {incr round} {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $::env(CHANGE_HOLD_MARGIN)} {
      break
    }
    set net [get_nets -of_objects $pin]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set name change_${pass}_hold_$index
    insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell $::env(HOLD_BUF_CELL) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    set link [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$link getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [[$iterm getInst] getName]
      }
    }
    dict set new_cells $buffer 1
    lappend change_buffers $buffer
    lappend change_nets [$link getName]
    lappend change_nets [get_full_name $net]
    estimate_parasitics -placement
    incr index
    incr inserted
  }
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < $::env(CHANGE_HOLD_MARGIN)} {
    utl::warn FLW 982 [format "%s hold %.1f ps after eight buffers" [get_full_name $pin] $slack]
  }
}
if {$inserted > 0} {
  legalize
}
estimate_parasitics -placement
report_change "$pass after"
utl::info FLW 983 "$pass: [llength $change_buffers] hold buffers in the change"

if {$pass eq "func"} {
  set stream [open $::env(RESULTS_DIR)/8_2_func.buffers w]
  puts $stream "set change_buffers [list $change_buffers]"
  close $stream
  write_db $::env(RESULTS_DIR)/8_2_func.odb
  set stream [open $::env(RESULTS_DIR)/8_2_func.nets w]
  puts $stream [join [lsort -unique $change_nets] \n]
  close $stream
  exit
}

# Fill back
# Fill that the new cells leave clear goes back under its own name, and the
# gaps that remain take new fill.
set boxes {}
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
foreach entry $change_fill {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
utl::info FLW 984 "fill put back: $restored of [llength $change_fill]"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set nets {}
foreach name [concat $change_nets [split [string trim [read [open $::env(RESULTS_DIR)/8_2_func.nets]]] \n]] {
  if {[$block findNet $name] ne "NULL"} {
    lappend nets $name
  }
}
set nets [lsort -unique $nets]
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set stream [open $::env(RESULTS_DIR)/8_3_place.nets w]
puts $stream [join $nets \n]
close $stream
utl::info FLW 985 "[llength $nets] nets to route"
write_db $::env(RESULTS_DIR)/8_3_place.odb
write_def $::env(RESULTS_DIR)/8_3_place.def
