set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/cts.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
file mkdir $::env(FLOW_BUILD)/reports

# LAYERS
# Signals stay on M2 to M7, under the M8 and M9 grid. The tree starts at M4, where its wires are
# short of resistance.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# The router reports overflow only in its log, so each route is captured and its congestion table
# read. A route whose table is missing stops the stage, since no overflow could be judged.
proc route_overflow {args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
    error "global route printed no congestion table"
  }
  return [expr {$overflow > 0 || [regexp {GRT-0115} $log]}]
}

pin_access
set overflow [route_overflow -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/reports/congestion.rpt]

# REPAIR
# Global-route parasitics replace the placement estimate, and every repair is followed by a legal
# placement and an incremental route of the nets that moved.
estimate_parasitics -global_routing
read_constraints $sdc_file
repair_design
global_route -start_incremental
detailed_placement
set overflow [route_overflow -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/reports/congestion_repair_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
set overflow [route_overflow -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/reports/congestion_repair_timing.rpt]

# ANTENNAS
# The kit states no antenna rules, so the repair is a check that finds nothing to do.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
check_placement -verbose

# TIMING
estimate_parasitics -global_routing
report_stage_timing
global_connect

if {$overflow} {
  write_db $::env(FLOW_BUILD)/grt_overflow.odb
  error "global route overflows, so detailed routing is not started"
}
write_db $::env(FLOW_BUILD)/grt.odb
