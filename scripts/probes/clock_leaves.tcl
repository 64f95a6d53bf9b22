# Latest core_clk sinks per driving buffer, and the tree above chosen leaves (probe, not in the flow)
#
# Run on run top-22's base route (6_final.odb) and on run top-21's, at commit
# f59d6ca, for the run record of top-22, and on top-23's base route for the
# record of top-23. Run as an ORFS RUN_SCRIPT in the base variant, with
# FLOW_SCRIPTS naming flow/scripts. PROBE_LEAVES names the buffers whose
# tree is printed.
#
# With PROBE_ODB set (5_1_grt.odb), the probe reads that global route with
# global-route parasitics instead, also counts the SRAMs' clock pins, and
# prints the tree above the thirteen latest drivers when PROBE_LEAVES is
# unset. So it ran, before it took that form as a variant of this probe, on
# the global routes of runs top-21 and top-22 and of tree-step trials 2 to 4
# on top-22's placement, for the record of top-23. PROBE_LATE sets the time
# above which a sink counts as late (345 ps).

if {[info exists ::env(PROBE_ODB)]} {
  source [file join [file dirname [info script]] grt_design.tcl]
  set sinks [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */wclk] \
    [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */clk]]
} else {
  source $::env(FLOW_SCRIPTS)/clock_arrival.tcl
  source $::env(FLOW_SCRIPTS)/swap_common.tcl
  open_final 6_final.odb $::env(RESULTS_DIR)/6_final.sdc
  update_arrivals
  set sinks [get_pins -hierarchical */CLK]
}
set block [ord::get_db_block]
set late_time [expr {[info exists ::env(PROBE_LATE)] ? $::env(PROBE_LATE) : 345}]

# Sinks grouped by driver
set groups [dict create]
foreach pin $sinks {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set arrival [clock_arrival $pin slow core_clk]
  if {$drivers eq "" || $arrival eq ""} {
    continue
  }
  dict lappend groups [get_full_name [lindex $drivers 0]] $arrival
}
set summary {}
dict for {driver values} $groups {
  set late [llength [lmap value $values { expr {$value > $late_time ? $value : [continue]} }]]
  lappend summary [list $driver [tcl::mathfunc::max {*}$values] [llength $values] $late]
}
set summary [lsort -real -decreasing -index 1 $summary]
foreach entry [lrange $summary 0 40] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $entry 0]]]]]
  puts [format "%-50s max %6.1f sinks %4d late %4d at %s %s" {*}$entry [$inst getLocation] [[$inst getMaster] getName]]
}

# Tree above each chosen leaf, from the leaf up to the port
if {[info exists ::env(PROBE_LEAVES)]} {
  set chosen $::env(PROBE_LEAVES)
} else {
  set chosen [lmap entry [lrange $summary 0 12] { get_full_name [get_cells -of_objects [get_pins [lindex $entry 0]]] }]
}
foreach leaf $chosen {
  set buffer [get_cells -quiet $leaf]
  if {$buffer eq ""} {
    puts "no $leaf"
    continue
  }
  set pin [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
  puts "tree above $leaf"
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [$block findInst [get_full_name $cell]]
    puts [format "  %-45s %-22s at %s arrival %.1f ps fanout %d" [get_full_name $cell] [get_property $cell ref_name] \
      [$inst getLocation] [clock_arrival $driver slow core_clk] [llength [get_pins -of_objects $net]]]
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input name] in {A CLK}} {
        set pin $input
      }
    }
  }
}
