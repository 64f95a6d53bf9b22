# A global route loaded for the probes, with global-route parasitics and
# propagated clocks (probe helper, not in the flow). PROBE_ODB names the
# database in the results folder, FLOW_SCRIPTS flow/scripts.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_arrival.tcl
load_design $::env(PROBE_ODB) 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
update_arrivals
