set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/tree.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# CONSTRAINTS AFTER THE TREE
estimate_parasitics -placement
read_constraints $sdc_file
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns -max

# REPAIR
# Setup first, then hold at both corners with margin, since the fast corner's hold is judged on
# extracted parasitics that read a few ps worse than the placement estimate.
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage_timing
global_connect
write_db $::env(FLOW_BUILD)/cts.odb
