# Stage summary at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set cells 0
set flops 0
set scan 0
set slvt 0
set physical 0
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    dict incr macros $name
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan
  }
}

set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
proc note { channel text } {
  puts $text
  puts $channel $text
}
note $summary "stage $stage, corner $::env(CORNERS)"
note $summary "setup wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
note $summary "setup tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
note $summary "hold wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
note $summary "cells $cells (flops $flops, scan $scan, slvt [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%), taps and fill $physical"
dict for {name count} $macros {
  note $summary "macro $name x $count"
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
set core_area [expr {double([$core dx]) * [$core dy]}]
note $summary "core [format %.2f [expr {[$core dx] / double($dbu)}]] x [format %.2f [expr {[$core dy] / double($dbu)}]] um"
note $summary "cell area [format %.1f [expr {$cell_area / $square}]] um2, macro area [format %.1f [expr {$macro_area / $square}]] um2"
note $summary "utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% with macros,\
 [format %.1f [expr {100.0 * $cell_area / max($core_area - $macro_area, 1.0)}]]% of the core left to cells"
close $summary

report_design_area
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
if {[string index $stage 0] >= 4} {
  report_clock_latency -digits 1 > $::env(REPORTS_DIR)/${stage}_clock_latency.txt
}

# Inputs for the layout picture
write_def $::env(OBJECTS_DIR)/$stage.def
set channel [open $::env(OBJECTS_DIR)/$stage.lefs w]
puts $channel [join [concat $::env(TECH_LEF) $::env(SC_LEF) [env_var_or_empty ADDITIONAL_LEFS]] "\n"]
close $channel
