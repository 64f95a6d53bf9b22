# ECO on the routed top

# The routed database is repaired on its own extracted parasitics, at both
# corners, for what the flow's estimates left: slew over the limit and hold
# under the margin. Only new and resized cells move, and only the nets that
# they touch are routed again. The result is the ECO variant's 6_1_fill.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base [file join [file dirname $::env(RESULTS_DIR)] base]
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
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

report_state before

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

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}

# Repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0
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
    -buffer_name eco_hold_$index -net_name eco_hold_$index
  utl::info FLW 971 "delay cell before [get_full_name $pin] ([format %.1f [expr {1e12 * [get_property $path slack]}]] ps)"
  incr index
}

# Only new and resized cells are legalized.
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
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

global_route -end_incremental
report_state after
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
