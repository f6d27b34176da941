set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/eco.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
file mkdir $::env(FLOW_BUILD)/reports

# GUIDES
# The router assigns tracks on every guide, also on those of nets that keep their wires, so
# nets that keep their wires lose their guides and only the repaired nets are routed. Their
# guides are kept aside for a net that must be routed again below.
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set kept_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set kept_guides [$net getName] $guides
  $net clearGuides
}
puts "ECO nets kept as routed [dict size $kept_guides]"

# DETAILED ROUTE
# The router can stop (DRT-1231) on a pin of a kept net that has no access point. That net then
# loses its wires, gets its guides back and is routed with the others in the next attempt.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -or_seed 42 -droute_end_iter 64 \
      -output_drc $::env(FLOW_BUILD)/reports/eco_drc.rpt -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 6 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name pin_name]} {
    error "detailed route failed in attempt $attempt: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {![dict exists $kept_guides [$net getName]]} {
    error "detailed route stopped at $inst_name/$pin_name, whose net is routed already"
  }
  puts "ECO attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] is routed again"
  odb::dbWire_destroy [$net getWire]
  foreach item [dict get $kept_guides [$net getName]] {
    lassign $item layer via_layer x_min y_min x_max y_max congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
  }
  dict unset kept_guides [$net getName]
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
