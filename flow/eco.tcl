set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
file mkdir $::env(FLOW_BUILD)/reports

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/route.spef
}
# The port budgets follow the register nearest the mean clock arrival, so they are set again on the
# extracted wires.
read_constraints $sdc_file
puts "ECO start"
report_stage_timing
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
# Cells keep their place and their connections unless the repair touches them, so each one is
# recorded to find the nets that must be routed again. A swap of threshold voltage keeps the
# cell's outline and pins, so the footprint leaves the voltage out.
proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getPlacementStatus] $pins]
}

# REPAIR
# Nets that the repair makes get no extracted parasitics, so the margins stand in for their wires.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5

# LEGAL PLACEMENT
# Only new and resized cells may move, so every other cell is locked around the legalizer.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before $name] master location status pins
  if {[footprint $inst] ne $master} {
    lappend changed_insts $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when one of its cells is new, resized or moved, or when its pins changed.
set dirty_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status old_pins
    if {[footprint $inst] eq $master && [$inst getLocation] eq $location && $pins eq $old_pins} {
      continue
    }
    foreach {pin net_name} $old_pins {
      dict set dirty_nets $net_name 1
    }
  }
  foreach {pin net_name} $pins {
    dict set dirty_nets $net_name 1
  }
}
# Three of the four DRT-1231 stops of the ECO route in clean-2 and clean-3 came on scan-enable pins
# of flops that the ECO had not touched, and each cost an attempt. The router stops when a kept wire
# brings a pin into a routing window that holds none of its access points, so every net that
# reaches a scan-enable pin is routed again here.
set scan_enable_nets 0
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      if {![dict exists $dirty_nets [$net getName]]} { incr scan_enable_nets }
      dict set dirty_nets [$net getName] 1
      break
    }
  }
}
puts "ECO scan-enable nets routed again $scan_enable_nets"

set rerouted 0
foreach net_name [dict keys $dirty_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO cells added or changed [llength $changed_insts], nets routed again $rerouted"

# GLOBAL ROUTE
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $::env(FLOW_BUILD)/reports/congestion_eco.rpt
set grt_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $grt_log -> overflow] || $overflow > 0 || [regexp {GRT-0115} $grt_log]} {
  error "incremental global route overflows or printed no congestion table"
}
write_db $::env(FLOW_BUILD)/eco.odb
