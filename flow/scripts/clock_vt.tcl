# Hold by the launching leaf's threshold voltage

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

proc worst {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [sta::worst_slack -min -scene $corner] [sta::worst_slack -max -scene $corner]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Leaf swaps
# A few hold misses can be left after the ECO route, at SRAM inputs whose
# 50 ps hold the estimates get slightly wrong. The leaf buffer that clocks the
# launching register is swapped from SLVT to RVT, which launches it a few ps
# later. Both flavours share one layout, so the routing stays as it is. A swap
# is kept only if it raises the worst setup or hold slack over both corners.
set swapped 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20] {
  set start [get_property $path startpoint]
  set register [get_cells -of_objects $start]
  set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set leaf ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
    if {[get_property $pin direction] eq "output"} {
      set leaf [get_cells -of_objects $pin]
    }
  }
  if {$leaf eq ""} {
    continue
  }
  set master [get_property $leaf ref_name]
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set before [worst]
  replace_cell $leaf [string map {_SL _R} $master]
  if {[worst] > $before} {
    utl::info FLW 987 [format "%s to RVT: worst slack %.1f ps to %.1f ps" [get_full_name $leaf] $before [worst]]
    incr swapped
  } else {
    replace_cell $leaf $master
  }
}
utl::info FLW 988 [format "%d leaf buffers swapped, worst slack %.1f ps" $swapped [worst]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
