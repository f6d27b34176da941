set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/final/final.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
write_sdc -no_timestamp $::env(FLOW_BUILD)/views/pucch_det.sdc
