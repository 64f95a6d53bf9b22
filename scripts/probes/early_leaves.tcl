# Slower leaves for the earliest core_clk registers (probe, not in the flow)
#
# Run on top-20b's database at commit 9d1d697 (run top-20c). The flow's clock
# window step (flow/scripts/clock_window.tcl) now does this work.
#
# Run as an ORFS RUN_SCRIPT on an ECO database. CLOCK_REPORT names the slow
# corner's sink list of scripts/clock_report.tcl (slow.txt), and
# EARLY_WINDOW the skew to keep under, in ps.

source $::env(FLOW_SCRIPTS)/swap_common.tcl
open_final 6_1_fill.odb $::env(RESULTS_DIR)/6_final.sdc

# Sinks more than the window earlier than the latest
set report [open $::env(CLOCK_REPORT)]
set sinks [dict get [dict get [read $report] sinks] core_clk]
close $report
set latest 0
dict for {name info} $sinks {
  set latest [expr {max($latest, [lindex $info 1])}]
}
set leaves {}
dict for {name info} $sinks {
  if {[lindex $info 1] >= $latest - $::env(EARLY_WINDOW)} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      dict incr leaves [get_full_name [get_cells -of_objects $other]]
    }
  }
}

# SLVT leaves to LVT while setup and hold stay
set setup [worst_slack -max]
set hold [worst_slack -min]
dict for {leaf count} $leaves {
  set cell [get_cells $leaf]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    continue
  }
  replace_cell $cell ${base}_ASAP7_75t_L
  if {[worst_slack -max] >= min($setup, $::env(VT_SETUP_MARGIN)) && [worst_slack -min] >= min($hold, 0)} {
    utl::info FLW 996 [format "%s to LVT (%d early sinks): setup %.1f ps, hold %.1f ps" $leaf $count \
      [worst_slack -max] [worst_slack -min]]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
  } else {
    replace_cell $cell $master
  }
}
write_db $::env(RESULTS_DIR)/6_2_skew.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_2_skew.v
