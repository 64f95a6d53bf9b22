# core_clk arrival spread after global routing (probe, not in the flow)
#
# Run on the global routes (5_1_grt.odb) of runs top-21 and top-22 and of two
# tree-step trials on top-22's placement, at commits f59d6ca and 593a407, for
# the run record of top-22, and of trials 3 and 4 at commit f920d77 for the
# record of top-23. Run as an ORFS RUN_SCRIPT with
# PROBE_ODB=5_1_grt.odb. The engine sinks count the middle of the engine
# tree (99 ps at SS). FLOW_SCRIPTS names flow/scripts.

source [file join [file dirname [info script]] grt_design.tcl]

set registers {}
set engines {}
foreach pin [all_registers -clock_pins] {
  set time [clock_arrival $pin slow core_clk]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$time eq "" || [string match ICG* $ref]} {
    continue
  }
  if {$ref eq "corr_engine"} {
    lappend engines [format %.1f [expr {$time + 99}]]
  } else {
    lappend registers [list $time [get_full_name $pin]]
  }
}
set registers [lsort -real -index 0 $registers]
set count [llength $registers]
puts [format "registers %d min %.1f median %.1f p99 %.1f max %.1f (%s)" $count [lindex $registers 0 0] \
  [lindex $registers [expr {$count / 2}] 0] [lindex $registers [expr {$count * 99 / 100}] 0] \
  [lindex $registers end 0] [lindex $registers end 1]]
puts "engines [lsort -real $engines]"
puts "registers later than 345 ps: [llength [lmap entry $registers { expr {[lindex $entry 0] > 345 ? 1 : [continue]} }]]"
