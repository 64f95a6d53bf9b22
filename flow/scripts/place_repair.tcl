# Setup repair after detailed placement

# Test controls
# The SDC holds scan_en (and test_mode at the top) by case analysis, and the
# resizer leaves a constant net alone, so the enable would reach every scan
# flop unbuffered. Both are released for one repair_design.
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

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
