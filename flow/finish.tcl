set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/eco_route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
file mkdir $::env(FLOW_BUILD)/final

# FILL
# Filler cells only, since decap cells placed after routing can break spacing to the wires. Each
# threshold voltage has its own implant, so the gap beside a cell takes a filler of its kind.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# TIMING
# Placement-level numbers only; the extracted figures come from sign-off.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

# OUTPUTS
write_db $::env(FLOW_BUILD)/final/final.odb
write_def $::env(FLOW_BUILD)/final/final.def
write_verilog $::env(FLOW_BUILD)/final/final.v
write_verilog -include_pwr_gnd $::env(FLOW_BUILD)/final/final_pg.v
write_sdc -no_timestamp $::env(FLOW_BUILD)/final/final.sdc
