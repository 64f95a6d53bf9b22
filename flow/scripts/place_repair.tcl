# Setup repair after detailed placement

# The stock flow repairs setup only after the tree. Repairing here as well
# lets the tree start from a placement that meets timing.
estimate_parasitics -placement
utl::info FLW 930 "before repair: setup wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
 tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
utl::info FLW 931 "after repair: setup wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
 tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
