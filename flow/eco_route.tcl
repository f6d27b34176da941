set ::clock_tree_built 1
# A retry starts from the database that the attempt before it wrote (see DETAILED ROUTE).
set stage_input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "$::env(FLOW_BUILD)/eco.odb"}]
source $::env(PROJECT_ROOT)/flow/load.tcl
file mkdir $::env(FLOW_BUILD)/reports

# GUIDES
# Every net keeps its guides from the incremental global route. Nets that keep their wires need
# them too: without a guide the router cannot move a kept wire, and a run that took them away
# stalled at 1,563 markers between kept wires and new ones (run eco-1).
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided signal nets have no routing guides"
}

# CLOCK RULE
# The clock nets keep their rule (flow/grt.tcl). It covers M4 to M7 only, so the wires that
# are read back at the tree's pins on M1 and M2 meet it as they stand.
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![string match clknet_sram_* [$net getName]]} {
    if {[$net getNonDefaultRule] eq "NULL"} {
      error "clock net [$net getName] has lost its rule"
    }
    incr ruled
  }
}
puts "ECO clock nets under their rule $ruled"

# DETAILED ROUTE
# The router can stop (DRT-1231) on a pin of a kept net that has no access point. That net then
# loses its wires, the database is written for a retry, and the stage exits with status 3. The
# retry runs in a new session, since a second detailed_route in the same one kept the markers of
# the stopped attempt and stalled (run eco-1).
utl::teeStringBegin
set failed [catch {
  detailed_route -or_seed 42 -droute_end_iter 64 \
    -output_drc $::env(FLOW_BUILD)/reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name pin_name]} {
    error "detailed route failed: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getWire] eq "NULL"} {
    error "detailed route stopped at $inst_name/$pin_name, whose net has no wires left"
  }
  odb::dbWire_destroy [$net getWire]
  write_db $::env(FLOW_BUILD)/eco_route_retry.odb
  puts "ECO retry: detailed route stopped at $inst_name/$pin_name, net [$net getName] loses its wires"
  exit 3
}
check_antennas
global_connect
write_db $::env(FLOW_BUILD)/eco_route.odb

# TIMING
# Extraction comes after the database is written, since it reorders the wires.
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_routed $::env(FLOW_BUILD)/reports/eco_end.spef
puts "ECO end"
report_stage_timing
report_check_types -max_slew -max_capacitance -violators
