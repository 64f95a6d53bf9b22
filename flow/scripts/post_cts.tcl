# Repair after the tree

# Port budgets count from the clock's mean arrival, which the SDC can find
# only once the tree exists, so the SDC is read again before the repair.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
