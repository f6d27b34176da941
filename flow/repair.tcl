set stage_input $::env(FLOW_BUILD)/stitch.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the two test controls get theirs by name.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# DESIGN RULES
# The test controls are constants under the SDC's case analysis, and repair_design leaves a constant
# net alone, which left scan_en driving 14,182 pins from one buffer. Their trees are built with the
# analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SETUP
repair_timing -setup -setup_margin 20

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_design_area
write_db $::env(FLOW_BUILD)/repair.odb
