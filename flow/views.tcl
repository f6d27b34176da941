set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/final/final.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set corner $::env(FLOW_CORNERS)
set views $::env(FLOW_BUILD)/views
file mkdir $views

# The session reads the SDC without its set_driving_cell (FLOW_SDC), since the model would otherwise
# count the neighbor's driving cell into every arc and the top counts it again. A set_drive 0 after it
# does not take the driving cell away in OpenSTA.

# PARASITICS
# The same extraction as the ECO's, with the cuts' resistances from the platform's RC file.
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# VIEWS
# The model gets its supply pins and footprint area from scripts/liberty_view.py afterwards.
write_timing_model -library_name pucch_det_$corner $views/pucch_det_$corner.raw.lib
if {$corner eq "slow"} {
  write_spef $views/pucch_det.spef
  write_abstract_lef -bloat_occupied_layers $views/pucch_det.lef
  write_verilog $views/pucch_det.v
}
