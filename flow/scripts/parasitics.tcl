# Wire estimates and memory derates, read by each stage after its SDC

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is an M2-like 51 ohm/um. The tree is routed
# on M5 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5

# The memories have a typical view only, so they are derated 10% both ways.
set memories [get_lib_cells -quiet {*/fakeregfile_* */fakeram7_*}]
if {[llength $memories] > 0} {
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}
