set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/cts.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
file mkdir $::env(FLOW_BUILD)/reports

# LAYERS
# Signals stay on M2 to M7, under the M8 and M9 grid. The tree starts at M4, where its wires are
# short of resistance.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 carry the cells' pin access, and at a quarter off every layer route-1's detailed
# router started from 31,021 markers, nearly all on M2 and M3. Global routing now leaves half
# of M2 and M3 free and pushes the longer wires up.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

# CLOCK RULE
# Every clock net keeps double spacing on M4 to M7, where its wires run. The rule leaves out M1
# to M3, because the pin-access stubs at the tree's pins run beside the rails there; read back
# under the tree builder's own rule on every layer they gave 852 spacing markers on M1 and M2
# that no routing pass removed (run eco-2).
# The SRAM clock pin nets (clknet_sram_*, 2 um from their buffer to the pin) stay on the default
# rule. The M4 pins of fakeram7_64x256 stand at a 0.048 um pitch, so the clock wire that lands on
# clk runs 0.024 um from the one on ce_in, and in clean-2 the router kept that spacing for up to
# 0.13 um outside the macro on all three of those SRAMs.
create_ndr -name CLOCK_SPACING -spacing {M4:M7 *2}
set clock_rule [[ord::get_db_block] findNonDefaultRule CLOCK_SPACING]
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![string match clknet_sram_* [$net getName]]} {
    $net setNonDefaultRule $clock_rule
    incr clock_nets
  }
}
puts "clock nets under CLOCK_SPACING $clock_nets"
if {$clock_nets == 0} {
  error "no clock net found for the clock rule"
}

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

# Hold is left to the ECO on extracted parasitics. Here every hold buffer updated the
# parasitics through the global router's maze stage, and the repair of 473 and then 293
# endpoints had not finished after 80 and 25 minutes (runs/route-2.rst).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
global_route -start_incremental
detailed_placement
set overflow [route_overflow -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/reports/congestion_repair_timing.rpt]

# ANTENNAS
# The kit states no antenna rules, so the repair is a check that finds nothing to do.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
check_placement -verbose

# FINAL ROUTE
# The incremental routes after the repairs skip the extra iterations that remove overflow. In the
# first clean run the route after repair_design left an overflow of 2 on M4, and the parasitics
# estimate after the antenna check then failed (EST-0005). The guides for detailed routing
# therefore come from a full route of the repaired placement.
set overflow [route_overflow -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/reports/congestion_final.rpt]

# TIMING
estimate_parasitics -global_routing
report_stage_timing
global_connect

if {$overflow} {
  write_db $::env(FLOW_BUILD)/grt_overflow.odb
  error "global route overflows, so detailed routing is not started"
}
write_db $::env(FLOW_BUILD)/grt.odb
