set stage_input $::env(FLOW_BUILD)/scan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# GLOBAL PLACEMENT
# Cells are spread to 60% of the free area, which leaves room for the repair, tree and hold buffers.
# Timing-driven mode took 25 minutes for each of its repair_design rounds at this size, against 2
# minutes for the whole placement without it, so setup is closed by the repair stage that follows.
global_placement -density 0.60 -routability_driven

# The detailed placer takes a partial blockage for a full one, so the bank channel blockages end here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

report_design_area
write_db $::env(FLOW_BUILD)/global_place.odb
