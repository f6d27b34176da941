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

# TIE CELLS
# Synthesis gives each constant of a kept module one tie cell. In clean-2 the low tie of a lane's
# four tap-select copies drove 14 inputs across them and reached 0.66 ns of slew (limit 0.32 ns),
# and repair_design leaves tie nets alone. Each load now gets a tie cell of its own beside it.
# This runs on the placed cells, since new tie cells in the floorplan stage stayed unplaced and
# stopped the grid's own check (PSM-0069); the detailed placement below makes them legal.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
set crowded_ties {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal] && [llength [$net getITerms]] > 2} {
      lappend crowded_ties [$inst getName]
    }
  }
}
if {[llength $crowded_ties]} {
  error "tie cells that still drive more than one input: $crowded_ties"
}

# SETUP
repair_timing -setup -setup_margin 20

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_design_area
write_db $::env(FLOW_BUILD)/repair.odb
