set stage_input $::env(FLOW_BUILD)/stitch.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set block [ord::get_db_block]
set mode [file rootname [file tail $sdc_file]]
set failures {}

# ENDPOINTS
# In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the gated
# registers are unclocked there by the timer's limitation. Endpoints are judged in functional mode.
# check_setup passes an output port that has no output delay, so every output is asked as well.
if {$mode eq "func"} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set setup_messages [string trim [utl::teeStringEnd]]
  if {$setup_messages ne ""} {
    lappend failures "check_setup reports: $setup_messages"
  }
  set unconstrained {}
  foreach port [all_outputs] {
    foreach path_end [find_timing_paths -unconstrained -path_delay max -to $port] {
      if {[$path_end is_unconstrained]} {
        lappend unconstrained [get_full_name $port]
      }
    }
  }
  if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] outputs without a constraint, among them [lrange $unconstrained 0 9]"
  }
}

# The resets are the only inputs without an input delay. Their bound is a set_max_delay.
utl::teeStringBegin
check_setup -verbose -no_input_delay
set delay_messages [utl::teeStringEnd]
foreach line [split $delay_messages "\n"] {
  set port [string trim $line]
  if {$port ne "" && ![string match "Warning:*" $port] && $port ni {rst_n presetn}} {
    lappend failures "input $port has no input delay"
  }
}

# MACROS
set micron [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin must sit on its net, and each net must be one piece that reaches the block pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set grid_failed [catch {check_power_grid -net $net -floorplanning} grid_error]
  set grid_messages [utl::teeStringEnd]
  if {$grid_failed || [regexp {(WARNING|ERROR) PSM-} $grid_messages]} {
    lappend failures "check_power_grid on $net fails: $grid_error"
  }
}

foreach failure $failures {
  puts "CI $mode: $failure"
}
if {[llength $failures]} {
  puts "CI $mode: FAIL"
  exit 1
}
puts "CI $mode: PASS ([llength $macros] macros, endpoints, constraints and supplies)"
