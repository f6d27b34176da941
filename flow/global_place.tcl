set stage_input $::env(FLOW_BUILD)/scan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# GLOBAL PLACEMENT
# Cells are spread to 60% of the free area, which leaves room for the repair, tree and hold buffers.
global_placement -density 0.60 -timing_driven -routability_driven

# The detailed placer takes a partial blockage for a full one, so the bank channel blockages end here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

report_design_area
write_db $::env(FLOW_BUILD)/global_place.odb
