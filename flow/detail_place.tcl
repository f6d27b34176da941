set stage_input $::env(FLOW_BUILD)/repair.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_design_area
write_db $::env(FLOW_BUILD)/detail_place.odb
