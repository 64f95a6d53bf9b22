# Hold repair in scan shift mode

# The flow times the functional mode only. In shift mode each reset port is a
# synchronous input with a hold check into its synchronizer's first stage,
# which the functional SDC releases, so the tree is repaired for hold once
# more under the shift constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
utl::info FLW 960 "shift mode hold wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
utl::info FLW 961 "shift mode hold wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps after repair"

write_db $::env(RESULTS_DIR)/4_cts.odb
